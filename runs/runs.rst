Runs
====

One row for each run that decided something. Timing is at the slow corner with 5%
derates and ideal clocks until the clock tree is built. Area is the core area with the
utilization as placed, or the standard cells' area at synthesis. A dash means that the
stage was not reached or the figure does not apply.

======  ========  ===================  ==========  =========  ==========  ========  =====  ===============================  ====================================
Run     Commit    Stage reached        WNS (ns)    TNS (ns)   Hold (ns)   Overflow  DRC    Area                             Record
======  ========  ===================  ==========  =========  ==========  ========  =====  ===============================  ====================================
syn-1   bf4211a   synthesis            -1.50 (*)   -          -           -         -      cells 1,121,042 um2              placement_timing.rst
pl-1    bf4211a   detailed placement   -3.239      -58.46     -0.314      -         -      core 2752 x 1826 um, 58.9% util  placement_timing.rst (before)
qs-1    bf4211a   reference model      -           -          -           -         -      -                                queue_study.rst
syn-2   0fdaef8   synthesis            +0.03 (*)   -          -           -         -      cells 1,129,906 um2              cell_count.rst
pl-2    0fdaef8   detailed placement   +0.599      0.000      -0.311      -         -      core 2756 x 1830 um, 59.1% util  placement_timing.rst (after)
rt-1    504d95c+  GDS                  +0.500      0.000      +0.051      10,632    0      core 2756 x 1830 um              layout.rst
so-1    504d95c+  sign-off (failed)    -           -          -           -         -      -                                layout.rst
fp-1    504d95c+  global route         +0.180      0.000      +0.150      7,274     -      gap 100 um, south strip 60 um    layout.rst
fp-2    504d95c+  global route         +0.511      0.000      +0.220      5,771     -      fp-1, APB pins west              layout.rst
fp-3    504d95c+  global route         +0.368      0.000      +0.183      7,301     -      gap 140 um                       layout.rst
fp-4    504d95c+  global route         +0.596      0.000      +0.218      5,976     -      fp-2, routability placement      layout.rst
rt-2    8f9ba53   GDS, sign-off so-2   +0.553      0.000      +0.068      5,771     0      core 2756 x 1830 um              layout.rst
pg-1    8f9ba53+  detailed route       +0.377      0.000      +0.062      3,010     452    grid of 20 um straps             layout.rst
pg-3    f67cf95   GDS                  +0.497      0.000      +0.085      1,547     0      rows 20 um from macro ends       layout.rst
so-3    b6b3ac3   sign-off             +0.308      0.000      +0.047      1,547     0      die 5.142 mm2                    layout.rst
so-4    34b47ca   sign-off             +0.532      0.000      +0.028      2,478     0      die 5.142 mm2                    layout.rst
ck-1    34b47ca+  GDS                  +0.525      0.000      +0.087      2,478     0      double-cut vias in the rule      layout.rst
so-5    06aff23   sign-off             +0.532      0.000      +0.028      2,478     0      die 5.142 mm2                    layout.rst
mu-1    06aff23+  bench and mutants    -           -          -           -         -      -                                layout.rst
ck-2    05c4abe+  finish               +0.589      0.000      +0.085      2,475     0      clock rule on Metal3-Metal4      clock_wires.rst
ck-3    05c4abe+  finish               +0.162      0.000      +0.077      3,470     0      clock layers Metal3-Metal4       clock_wires.rst
so-6    5b9526a   sign-off (OPEN)      +0.532      0.000      +0.028      2,478     0      die 5.142 mm2                    layout.rst
eco-1   05c4abe+  ECO stage, GDS       +0.525      0.000      +0.087      2,478     0      nothing to fix, fill only        eco.rst
eco-2   05c4abe+  ECO trial, finish    +0.525      0.000      +0.134      -         0      1,573 hold cells, 1 resize       eco.rst
bf-1    05c4abe+  bench and mutants    -           -          -           -         -      -                                bist_fault.rst
cs-1    05c4abe+  clock tree           -1.860      -1513.09   +0.030      -         -      clock branches by -clk_nets      clock_structure.rst (attempt 1)
cs-2    05c4abe+  final database       +0.370      0.000      +0.049      1,834     0      gates on branches of their own   clock_structure.rst (attempt 2)
cs-3    05c4abe+  final database       +0.390      0.000      +0.092      1,833     0      branch nets as clocks in CTS     clock_structure.rst (attempt 3)
cs-4    05c4abe+  final database       +0.553      0.000      +0.057      2,372     0      cs-3, spines at every channel    clock_structure.rst (attempt 4)
cs-5    05c4abe+  final database       +0.592      0.000      +0.079      1,992     0      cs-4, branches balanced          clock_structure.rst (attempt 5)
g-5     05c4abe+  global route         +0.512      0.000      +0.189      1,874     -      mouths 150 um at 25%             congestion.rst
g-13    05c4abe+  global route         +0.540      0.000      +0.275      538       -      mouths 100 um at 25%             congestion.rst
cl-1    64a320a   sign-off timing      +0.238      0.000      +0.016      2,487     0      designed tree, rule, ECO stage   closure.rst
cl-2    017443d   sign-off timing      -0.260      -          +0.066      1,640     0      cl-1 with channel mouths         closure.rst
cl-3    017443d+  sign-off timing      -0.295      -          -           1,050     0      cl-2 with the stock tree         closure.rst
cl-4    017443d+  sign-off timing      +0.299      0.000      +0.066      1,640     0      cl-2, ECO to 0.4 ns setup        closure.rst
cl-5    041d7ce   sign-off timing      +0.299      0.000      +0.066      1,640     0      cl-4 with two ECO buffers        closure.rst
so-7    69e8cf0   sign-off (PASS)      +0.299      0.000      +0.066      1,640     0      die 5.142 mm2                    closure.rst
rl-1    69e8cf0   release (PASS)       +0.299      0.000      +0.066      1,640     0      die 5.142 mm2                    release.rst
tc-3    d837df0+  sign-off timing      +0.416      0.000      +0.055      885       0      flow at the sign-off's RC scale  correlation.rst
ck-4    d837df0+  finish               +0.635      0.000      +0.117      1,807     0      keep-out, Metal4 landings        clock_wires.rst
ck-5    d837df0+  finish               +0.391      0.000      +0.114      1,881     0      keep-out, Metal3 landings        clock_wires.rst
ck-6    d837df0+  finish               +0.489      0.000      +0.113      2,006     0      ck-5, port buffers at pins       clock_wires.rst
in-2    d837df0+  sign-off timing      +0.255      0.000      +0.043      1,637     0      input cells fixed at their pins  intake.rst
cb-1    d837df0+  sign-off timing      +0.459      0.000      +0.063      859       0      branches balanced by delay       clock_structure.rst
cb-2    d837df0+  sign-off timing      +0.120      0.000      +0.060      780       0      cb-1, channels split at the gap  clock_structure.rst
cb-3    d837df0+  sign-off timing      +0.098      0.000      +0.089      721       0      cb-2, upper levels on buf_8      clock_structure.rst
cg-24   d837df0+  global route         +0.084      -          +0.087      121       -      unit boxes kept through layout   congestion.rst
cg-25   d837df0+  sign-off timing      +0.467      0.000      +0.063      222       0      unit boxes for placement only    congestion.rst
int-1   27c63f0   sign-off timing      +0.188      0.000      +0.096      1,213     0      intake, correlation, wires       release.rst
int-2   4e9ec20   sign-off timing      +0.364      0.000      +0.073      1,780     0      int-1 with the balanced clock    release.rst
int-3   b742127   sign-off timing      +0.178      0.000      +0.034      438       0      int-2 with the unit boxes        release.rst
tc-5    38d48a9   correlation          +0.178      0.000      +0.034      438       0      flow within 0.040/0.017 ns       correlation.rst
so-8    38d48a9   sign-off (PASS)      +0.178      0.000      +0.034      438       0      die 5.142 mm2                    release.rst
rl-3    38d48a9   release (PASS)       +0.178      0.000      +0.034      438       0      die 5.142 mm2                    release.rst
ck-7    8fb17c7   metal-only ECO       +0.100      0.000      +0.040      438       0      1 net redrawn on Metal3          clock_wires.rst
so-9    fc0d393   sign-off (PASS)      +0.178      0.000      +0.034      438       0      die 5.142 mm2                    release.rst
rl-5    fc0d393   release (killed)     -           -          -           -         -      out of memory beside CI          release.rst
so-10   d3dceb6   sign-off (PASS)      +0.178      0.000      +0.034      438       0      die 5.142 mm2                    release.rst
rl-6    d3dceb6   release (PASS)       +0.178      0.000      +0.034      438       0      die 5.142 mm2                    release.rst
sl-1    d3dceb6   sign-off timing      +0.178      0.000      +0.034      438       0      release 1.1's DEF, slack only    release.rst
gd-1    07401ab   global route         +0.328      0.000      +0.069      438       -      release 1.1, seeds 1 to 3        spares.rst
sp-1    97e0c62+  final database       +0.069      0.000      +0.081      889       0      135 spare clusters               spares.rst
sp-2    97e0c62+  final database       +0.428      0.000      +0.072      738       0      channel pass, 135 clusters       spares.rst
sp-3    97e0c62+  final database       +0.258      0.000      +0.062      471       0      unit clusters at the median      spares.rst
sp-4    51e23c2+  final database       +0.469      0.000      +0.072      489       0      157 clusters, every row bin      spares.rst
rc-1    37b37de+  sign-off record      +0.522      0.000      +0.062      489       -      sp-4, figures recorded           release.rst
tr-1    21bcee7+  trial rewire         +0.469      0.000      +0.072      -         0      1 nand2, 1 spare flop wired      trial_rewire.rst
so-11   e765c10   sign-off (PASS)      +0.522      0.000      +0.062      489       0      die 5.142 mm2, 157 clusters      release.rst
rl-8    e765c10   release (PASS)       +0.522      0.000      +0.062      489       0      die 5.142 mm2                    release.rst
rl-9    e765c10   hand-off, intake     -           -          -           -         -      views of so-11                   release.rst
ec-1    8c095ad+  ECO, final database  +0.070      0.000      +0.072      -         0      first list, 4 other nets moved   eco_1_4.rst
ec-2    8c095ad+  ECO, final database  +0.088      0.000      +0.072      -         0      router option, 3 other nets      eco_1_4.rst
ec-3    8c095ad+  ECO, final database  +0.072      0.000      +0.072      -         0      wires kept, 1 other net          eco_1_4.rst
ec-4    ce41eb3   ECO, final database  +0.068      0.000      +0.072      -         0      RANGE a21oi form, 0 other nets   eco_1_4.rst
tc-6    e3cf5d5+  timing correlation   +0.068      0.000      +0.072      -         -      flow vs sign-off on ec-4         eco_1_4.rst
rc-2    e3cf5d5   sign-off record      +0.124      0.000      +0.062      -         -      ec-4, slack and size recorded    release.rst
so-12   e3cf5d5   sign-off (PASS)      +0.124      0.000      +0.062      489       0      release 1.4, 25 own checks       release.rst
rl-10   e3cf5d5   release (PASS)       +0.124      0.000      +0.062      489       0      release 1.4                      release.rst
rl-11   e3cf5d5   hand-off, intake     -           -          -           -         -      views of so-12                   release.rst
oc-1    62bfbb3   own checks           +0.068      0.000      +0.424      -         -      added after so-12, all pass      release.rst
pb-1    3c38340   power breakdown      +0.068      0.000      +0.072      489       0      126.04 mW, release 1.4 layout    power_1.5.rst
pr-0    c1a788a   GDS, power           +0.521      0.000      +0.075      542       0      127.21 mW, 1.5 RTL, 1.4 flow     power_1.5.rst
pr-1    b060be1   GDS, power           +0.290      0.000      +0.057      1,564     0      111.27 mW, 191 clock gates       power_1.5.rst
pr-2    686cf13   GDS, power           +0.081      0.000      +0.064      3,140     0      111.32 mW, tree sized by load    power_1.5.rst
pr-3    29da7db   global route (fail)  -           -          -           -         -      downsizing, script error         power_1.5.rst
pr-4    29da7db+  GDS, power           +0.059      0.000      +0.056      5,471     0      111.54 mW, downsizing            power_1.5.rst
pr-5    a5c780c   GDS                  +0.350      0.000      +0.057      5,465     0      enable reserve, func only        power_1.5.rst
pr-6    b169a4a   GDS, power           +0.304      0.000      +0.057      5,465     0      111.81 mW, reserve every stage   power_1.5.rst
pr-7    403ad4b+  GDS                  +0.532      0.000      +0.053      3,167     0      scan grouped, 970 hold cells     power_1.5.rst
pr-8    546177e   GDS                  +0.416      0.000      +0.067      6,342     0      hit lanes' branches, 1,013       power_1.5.rst
pr-9    0faed28   GDS, power           +0.366      0.000      +0.054      3,664     0      111.84 mW, 1,074 hold cells      power_1.5.rst
pr-10   9a3fd2f   GDS, power           +0.446      0.000      +0.057      1,564     0      111.27 mW, reserve at ECO        power_1.5.rst
pr-11   ac64e36   GDS                  +0.454      0.000      +0.069      1,568     0      no hold margin at grt, 1,392     power_1.5.rst
pr-12   9cb3595   GDS, power           +0.443      0.000      +0.055      3,087     0      110.85 mW, release 1.4's pins    power_1.5.rst
pr-13   9cb3595+  GDS                  +0.443      0.000      +0.055      3,087     0      clock net rerouted, rule fails   power_1.5.rst
pr-14   4630995   GDS, power           +0.443      0.000      +0.055      3,087     0      110.85 mW, clock wires pass      power_1.5.rst
so-13   395eb69   sign-off (FAIL)      +0.426      0.000      +0.049      3,087     0      record item: 1.4's figures       release.rst
rc-3    395eb69   sign-off record      +0.426      0.000      +0.049      3,087     0      so-13's build, figures recorded  release.rst
so-14   f6e9f30   sign-off (PASS)      +0.426      0.000      +0.049      3,087     0      release 1.5, 110.85 mW           release.rst
rl-12   f6e9f30   release (PASS)       +0.426      0.000      +0.049      3,087     0      release 1.5                      release.rst
rl-13   f6e9f30   hand-off, intake     -           -          -           -         -      views of so-14                   release.rst
tr-2    f6e9f30   trial rewire         +0.426      0.000      +0.049      -         -      frozen 7/7, DRC not run          release.rst
sb-1    f6e9f30   budget at 6.25 ns    -0.734      -          -           -         -      release 1.5's layout timed       speed_grade_1.6.rst
sg-0    aa9ca9f   GDS, sign-off slack  +0.189      0.000      +0.068      -         0      period alone, 1,694 hold cells   speed_grade_1.6.rst
sg-1    59f4d14   final database       +0.138      0.000      +0.044      2,455     0      falling-edge reset copy          speed_grade_1.6.rst
sg-2    35019ff   final database       +0.228      0.000      +0.069      2,389     0      macro lead 0.85 ns               speed_grade_1.6.rst
sg-3    c96a1ef+  final database       -0.156      -0.436     +0.066      2,422     0      merge cones at the pin edge      speed_grade_1.6.rst
sg-4    46ee31f   final database       +0.232      0.000      +0.067      2,389     0      units' reserve at ECO, 126.4 mW  speed_grade_1.6.rst
sg-5    4b4f1a4   final database       -0.073      -0.073     +0.069      2,389     0      repair price of the period       speed_grade_1.6.rst
sg-6    bd6044b   final database       -0.047      -0.059     +0.069      2,334     0      units' reserve at global route   speed_grade_1.6.rst
sg-7    bd6044b+  final database       +0.232      0.000      +0.067      2,389     0      repair at high effort            speed_grade_1.6.rst
sg-8    14d5cb0   final database       -0.312      -0.826     +0.044      2,094     0      RTL changes R2 and R3            speed_grade_1.6.rst
sg-9    1673f9a   final database       -0.231      -0.243     +0.087      2,094     0      ECO slew repair at margins       speed_grade_1.6.rst
sg-10   3457740   final database       +0.033      0.000      +0.041      1,806     0      BIST mode at global route        speed_grade_1.6.rst
sg-11   8b4b5f4   final database       +0.099      0.000      +0.085      1,969     0      enables' reserve, global route   speed_grade_1.6.rst
sg-12   8b4b5f4+  final database       +0.099      0.000      +0.085      1,969     0      clock wire rule, 2 faults left   speed_grade_1.6.rst
sg-13   73f50d3   final database       +0.099      0.000      +0.085      1,969     0      clock wires and reserve pass     speed_grade_1.6.rst
rc-4    8f16380   sign-off record      +0.217      0.000      +0.085      1,949     0      sg-13's build, figures recorded  release.rst
so-15   7d028f0   sign-off (stopped)   -           -          -           -         -      disk full during DRC             release.rst
so-16   60fd1f0   sign-off (FAIL)      +0.217      0.000      +0.085      1,949     0      record item, power breakdown     release.rst
rl-14   60fd1f0   release (FAIL)       +0.217      0.000      +0.085      1,949     0      record item: 1.5's exceptions    release.rst
rc-5    60fd1f0   sign-off record      -           -          -           -         -      exceptions recorded              release.rst
so-17   f81a891   sign-off (stopped)   -           -          -           -         -      out of memory beside two DRCs    release.rst
so-18   f81a891   sign-off (stopped)   -           -          -           -         -      stopped for the new views        release.rst
rl-15   f81a891   release (PASS)       +0.217      0.000      +0.085      1,949     0      views with rst_n arcs off        release.rst
rl-16   f81a891   intake (FAIL)        -           -          -           -         -      top at 7.142 ns, rst_n arcs      release.rst
so-19   8e49a56   sign-off (PASS)      +0.217      0.000      +0.085      1,949     0      release 1.6, 127.08 mW           release.rst
rl-17   8e49a56   release (PASS)       +0.217      0.000      +0.085      1,949     0      release 1.6                      release.rst
rl-18   8e49a56   hand-off, intake     -           -          -           -         -      views of so-19                   release.rst
nr-1    9e455ff   final database       +0.121      0.000      +0.077      889       0      narrow, sign-off slack (**)      narrow_1.7.rst
nr-2    9e455ff   final database       +0.078      0.000      +0.059      1,233     0      narrow, seed 3                   narrow_1.7.rst
nr-3    c41191f   final database       +0.301      0.000      +0.083      700       0      narrow, 10 um gaps, ECO reserve  narrow_1.7.rst
nr-4    c41191f   final database       +0.030      0.000      +0.060      1,631     0      narrow, seed 2 (flow figures)    narrow_1.7.rst
nr-5    c41191f   final database       -0.013      -0.073     +0.046      2,252     0      narrow, seed 3 (flow figures)    narrow_1.7.rst
nso-3   c41191f   sign-off (partial)   +0.301      0.000      +0.083      700       -      slack, electrical, power, ir     narrow_1.7.rst
nin-1   c41191f   intake (FAIL)        -           -          -           -         -      views of nr-3, pin bands fail    narrow_1.7.rst
tr-3    d65105d+  trial rewire         +0.217      0.000      +0.085      -         -      DRC pass, goal 6 nets of 5       release.rst
qs-2    d476433   reference model      -           -          -           -         -      -                                refresh_1.7.rst
syn-3   d476433   synthesis            +0.003 (*)  -          -           -         -      cells 1,148,425 um2              refresh_1.7.rst
cx-1    64b3da4   crossings (FAIL)     -           -          -           -         -      1.6 RTL, reset entry with to     crossing_1.7.rst
ly-1    5470140+  final database       -0.014      -0.014     +0.065      801       0      crossing RTL, before refresh     release.rst
ly-2    148e142+  final database       +0.321      0.000      +0.078      2,378     0      ECO reserve margin 40 ps (no)    release.rst
nr-6    148e142   final database       +0.256      0.000      +0.056      378       0      narrow, release 1.7 netlist      narrow_1.7.rst
rc-6    148e142   record (partial)     +0.392      0.000      +0.059      2,378     0      default, figures recorded        release.rst
rc-7    148e142   record (partial)     +0.354      0.000      +0.059      378       0      narrow, figures recorded         release.rst
so-20   5de7f23   sign-off (PASS)      +0.392      0.000      +0.059      2,378     0      release 1.7, default, 129.18 mW  release.rst
so-21   5de7f23   sign-off (PASS)      +0.354      0.000      +0.059      378       0      release 1.7, narrow, 125.58 mW   release.rst
so-21b  5de7f23   own checks (pass)    -           -          -           -         -      narrow netlist runs, alone       release.rst
rl-19   5de7f23   release (PASS)       +0.392      0.000      +0.059      2,378     0      release 1.7, default             release.rst
rl-20   5de7f23   release (PASS)       +0.354      0.000      +0.059      378       0      release 1.7, narrow              release.rst
rl-21   5de7f23   hand-off, intake     -           -          -           -         -      views of so-20, pass             release.rst
rl-22   5de7f23   hand-off, intake     -           -          -           -         -      views of so-21, pass             release.rst
ly-3    5de7f23+  ECO stage            +0.327      0.000      +0.078      -         -      so-20's route, reports (leak)    release.rst
ly-3a   5de7f23+  ECO stage            +0.329      0.000      +0.078      -         -      area price 10 (no)               release.rst
ly-3b   5de7f23+  ECO stage            +0.328      0.000      -           -         -      two nor4 sized by hand (no)      release.rst
ly-3c   5de7f23+  ECO stage            +0.225      0.000      -           -         -      high effort (no)                 release.rst
ly-3d   5de7f23+  ECO stage            +0.135      0.000      -           -         -      gate outputs own uncertainty     release.rst
ly-4    5fd4f26   final database       +0.069      0.000      +0.054      2,469     0      default, enable reserve fixed    release.rst
nr-7    5fd4f26   final database       +0.200      0.000      +0.059      422       0      narrow, enable reserve fixed     release.rst
ps-1    5fd4f26   sign-off (partial)   +0.146      0.000      +0.051      -         -      ly-4, slack and power 128.98 mW  release.rst
ps-2    5fd4f26   sign-off (partial)   +0.276      0.000      +0.050      -         -      nr-7, slack and power 125.39 mW  release.rst
rc-8    5fd4f26   record (partial)     +0.146      0.000      +0.051      2,469     0      default, figures recorded        release.rst
rc-9    5fd4f26   record (partial)     +0.276      0.000      +0.050      422       0      narrow, figures recorded         release.rst
so-22   ae9c026   sign-off (PASS)      +0.146      0.000      +0.051      2,469     0      release 1.7, default, 128.98 mW  release.rst
so-23   ae9c026   sign-off (PASS)      +0.276      0.000      +0.050      422       0      release 1.7, narrow, 125.39 mW   release.rst
rl-23   ae9c026   release (PASS)       +0.146      0.000      +0.051      2,469     0      release 1.7, default             release.rst
rl-24   ae9c026   release (PASS)       +0.276      0.000      +0.050      422       0      release 1.7, narrow              release.rst
rl-25   ae9c026   hand-off, intake     -           -          -           -         -      views of so-22, pass             release.rst
rl-26   ae9c026   hand-off, intake     -           -          -           -         -      views of so-23, pass             release.rst
ly-5    95e4ba5   final database       +0.117      0.000      +0.044      685       0      default, release 1.8 RTL         release.rst
nr-8    95e4ba5   final database       +0.129      0.000      +0.056      476       0      narrow, release 1.8 RTL          release.rst
rc-10   7d70c47   record (partial)     +0.137      0.000      +0.030      685       0      default, figures recorded        release.rst
rc-11   7d70c47   record (partial)     +0.204      0.000      +0.057      476       0      narrow, figures recorded         release.rst
so-24   128eda8   sign-off (PASS)      +0.137      0.000      +0.030      685       0      release 1.8, default, 127.31 mW  release.rst
so-25   128eda8   sign-off (PASS)      +0.204      0.000      +0.057      476       0      release 1.8, narrow, 126.90 mW   release.rst
rl-27   128eda8   release (PASS)       +0.137      0.000      +0.030      685       0      release 1.8, default             release.rst
rl-28   128eda8   release (PASS)       +0.204      0.000      +0.057      476       0      release 1.8, narrow              release.rst
rl-29   128eda8   hand-off, intake     -           -          -           -         -      views of so-24, pass             release.rst
rl-30   128eda8   hand-off, intake     -           -          -           -         -      views of so-25, pass             release.rst
ly-6    05abfed   final database       +0.246      0.000      +0.063      2,022     0      default, release 1.9 RTL         release.rst
nr-9    05abfed   final database       +0.063      0.000      +0.060      637       0      narrow, release 1.9 RTL          release.rst
rc-12   3190226   record (partial)     +0.352      0.000      +0.063      2,022     0      default, figures recorded        release.rst
rc-13   3190226   record (partial)     +0.136      0.000      +0.058      637       0      narrow, figures recorded         release.rst
so-26   57ad252   sign-off (PASS)      +0.352      0.000      +0.063      2,022     0      release 1.9, default, 126.41 mW  release.rst
so-27   57ad252   sign-off (PASS)      +0.136      0.000      +0.058      637       0      release 1.9, narrow, 124.96 mW   release.rst
rl-31   57ad252   release (PASS)       +0.352      0.000      +0.063      2,022     0      release 1.9, default             release.rst
rl-32   57ad252   release (PASS)       +0.136      0.000      +0.058      637       0      release 1.9, narrow              release.rst
rl-33   57ad252   hand-off, intake     -           -          -           -         -      views of so-26, pass             release.rst
rl-34   57ad252   hand-off, intake     -           -          -           -         -      views of so-27, pass             release.rst
======  ========  ===================  ==========  =========  ==========  ========  =====  ===============================  ====================================

(*) synthesis's own estimate of the layout, not a placed figure.

(**) setup and hold of the sign-off's slack group (run with ``--only slack,electrical``) on nr-1; the other nr rows give the flow's finish-stage figures, nso-3 the sign-off's.

From rt-1 on, WNS and hold are the flow's own after extraction, setup at the slow
corner and hold at the fast one; the sign-off runs give the sign-off command's
figures. Overflow is the global router's tracks over its adjusted capacity, which
always left free tracks; DRC is the detailed router's markers. A ``+`` marks a run
on uncommitted changes of the commit named. ``runs/signoff.csv`` holds the
sign-off figures that later runs are held to, written by the sign-off command
(``make signoff SIGNOFF_FLAGS=--record``).

Hold at placement is the merge-fed B_DIN pins of the macros, with ideal clocks
(review finding R8); it is left to the macro clock advance in the clock tree.
