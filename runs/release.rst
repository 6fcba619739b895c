Releases
========

A release is named by the commit whose layout it hands off, and no tag marks it. Its
runs are made in one clean checkout of that commit, on one build.

=======  ===========  ==================  ================================================
Release  Commit       Runs                Open items
=======  ===========  ==================  ================================================
1.0      69e8cf0      so-7, rl-1, rl-2    clock wires (11 segments on 6 nets), global
                                          routing over capacity (1,640 tracks), intake
                                          at the slow corner (6 ports)
1.1      38d48a9      so-8, rl-3, rl-4    clock wires (2 segments on 1 net, 0.52 um),
                                          global routing over capacity (438 tracks)
=======  ===========  ==================  ================================================

Release 1.1
-----------

Release 1.1 is the layout of commit 38d48a9. The runs below were made in one clean
checkout of that commit (``git clone`` of the repository, ``build`` a link to an
empty folder), on one build. The commits after it change only documents, run
records, pictures, and two report scripts (the correlation's flow side and the timing
excerpts, which now read the balanced tree's falling-edge branch and the clock
report's hold-cell lines), none of which any stage or ``make signoff`` reads.

The sign-off command's verdict is SIGNOFF PASS in so-8 and in rl-3. Of the project's
own checks only the clock wire check fails, on 2 segments of 1 net, so release 1.1 is
not signed off either. Global routing ends 438 tracks over its adjusted capacity.

Runs
~~~~

============  =============================================  ===========================
Run           Command                                        Result
============  =============================================  ===========================
so-8          ``make signoff``                               SIGNOFF PASS, 30 checks;
                                                             17 of 18 own checks pass,
                                                             the clock wire check fails
rl-3          ``signoff run signoff/olenek_rf.toml           SIGNOFF PASS, 30 checks
              --release --out build/signoff_release``
rl-4          ``make handoff``, ``make intake``,             every view built; intake
              ``make intake-fails``                          PASS, and it fails on a
                                                             moved pin and a removed arc
============  =============================================  ===========================

so-8 took 48 min from the clean checkout, its DRC 41 min of it, and rl-3 went beside
it on the same build with its own output folder and took 21 min. Their summary
lines::

  SIGNOFF PASS olenek_rf: 30 passed; not applicable: lock, frozen, levels, faults
  sign-off command exit status 0, 1 own checks failed

The lock item is not applicable in a checkout without the locked copies beside it;
``signoff lock`` in the repository passes. The committed views in ``views/`` equal
the built ones (rebuilt, 7 of 7 items), and the recorded figures in
``runs/signoff.csv`` equal the run's (record, 21 of 21). The hand-off folder
``build/handoff`` holds these files, with their SHA-256 sums::

  be14e1510433f145cdb1a59148934cf39f175758a15146dc554fc4d62bf2041c  olenek_rf.gds
  60efc6a4a65214e18dd2288977fc9e3dabb2f8e160fadafbca8ea79c60111f07  olenek_rf.lef
  7e64e6529396b50c6520a0f29a901372e3172191e75de1e45e092ba399b40838  olenek_rf.v
  f344d1d2b7b783ba1f75f1241ddd776a7116c3947c9c64b20b7364fc90d8c6b6  olenek_rf_bist.sdc
  c6efd2043742d53a7650341bc5180a9e18a7f502c3a49a966325a8f91d89c41c  olenek_rf_fast_1p32V_m40C.lib
  789696890bd27326b6028db59761d162a77389428a093f7c9c09afe1679690c2  olenek_rf_fast_1p32V_m40C.spef
  9cc01607209f45a21bb726bb7c54b04759b47240eb53f8e5d6734a59e229044a  olenek_rf_func.sdc
  a2626606de1225c3a86f34c655e7d2c52a9b88152cc6db98d58a9e557c9d9eff  olenek_rf_shift.sdc
  0242776be8242737a7bf5bca16b2465fbaec4917b6da383bcfc2d09f2024ccce  olenek_rf_slow_1p08V_125C.lib
  cd41b0f18aa95c6a9fdfdd3e537ddb92c056c8bae166716ad9a8bc6d9b1c17f5  olenek_rf_slow_1p08V_125C.spef
  edf77cea350fc1f05114bc3eb4a636cb98d3499b8911142422dd077ac11e13cd  olenek_rf_typ_1p20V_25C.lib
  1945892c6e9a31a84e321562753c8d3ee883aa4533b6d21921de6527505ad86d  olenek_rf_typ_1p20V_25C.spef

The final DEF, netlist and GDS of this build equal those of the integration build
(int-3 with the port cells renamed) and of a CI run at commit 2ffe895, GDS included,
since the merge now writes no dates.

rl-4's intake, on the views of this build::

  intake pins: 357 signal pins, west 183, east 65, south 109, north 0: pass
  intake routing: 357 block pins to ports on their die edges and 4 nets across, 361 nets, 0 unrouted, 0 markers: pass
  intake timing func slow_1p08V_125C: 355 ports, worst model minus flat plus credit -11.7 ps (paddr[9] setup), 220 checks with a credit over 10 ps, 0 over 10 ps, 1 pessimistic past 10 ps (worst -11.7 ps, paddr[9] setup), 0 ports on one side only: pass
  intake timing func fast_1p32V_m40C: 355 ports, worst model minus flat plus credit -7.4 ps (pwrite hold), 220 checks with a credit over 10 ps, 0 over 10 ps, 0 pessimistic past 10 ps, 0 ports on one side only: pass
  intake: PASS

The three worst paths per mode of rl-3, at the slow corner for setup and the fast
corner for hold, and the clock report of the same layout are kept in
``runs/timing_1.1.txt`` (``make timing-excerpts``). The layout and congestion
pictures in ``doc/images`` come from this build.

Open at the release
~~~~~~~~~~~~~~~~~~~

* The clock wire check: 2 tapered segments on 1 of 2,040 clock nets above the leaf
  level, 0.52 um of 261.3 mm (``runs/clock_wires.rst``, ``signoff/pending``).
* Global routing ends 438 tracks over its adjusted capacity before detailed
  routing (``runs/congestion.rst``, ``signoff/pending``); detailed routing leaves no
  marker.

Release 1.0
-----------

Release 1.0 is the layout of commit 69e8cf0. The three runs below were made in one
clean checkout of that commit, on one build. The commits after it up to d837df0
change only documents, run records, pictures and the open-items list, none of which
any stage reads.

The sign-off command's verdict on it is SIGNOFF PASS, but the project's clock wire
check fails, and the design is not signed off while any of the project's own checks
fails. Release 1.0 is therefore not signed off.

Runs
~~~~

============  =============================================  ===========================
Run           Command                                        Result
============  =============================================  ===========================
so-7          ``make signoff``                               SIGNOFF PASS, 31 checks;
                                                             17 of 18 own checks pass,
                                                             the clock wire check fails
rl-1          ``signoff run signoff/olenek_rf.toml           SIGNOFF PASS, 31 checks
              --release --out build/signoff_release``
rl-2          ``make handoff``                               every view built
============  =============================================  ===========================

The release run went beside so-7 on the same build, with its own output folder.
Its summary line::

  SIGNOFF PASS olenek_rf: 31 passed; not applicable: frozen, levels, faults

The committed views in ``views/`` equal the built ones (rebuilt, 7 of 7 items). The
hand-off folder ``build/handoff`` holds these files, with their SHA-256 sums::

  6fbf022089b358582d97516fc909e16fb2584772fff468ecc1ba01b5eb48c6a2  olenek_rf.gds
  f7613e6db1598ca0a2deb559042791379172311ef046c786277b4731833c9c9e  olenek_rf.lef
  28e598c8628dadec3eb8f9e622264df5f0aea8b1486e9ff89d67e38ee67a74ca  olenek_rf.v
  05db5843fc52d8fa176e88d07866e40b5786b6db4e18f21729d01b58f3957141  olenek_rf_bist.sdc
  2f083bd6522ba35beb907497c3416dbf665aca368f6979b3255aa6ef1b93b7c8  olenek_rf_fast_1p32V_m40C.lib
  bc8e848dc5fb1fa81b614505d17777de8acd895c8896b87b3da209fc96b03f15  olenek_rf_fast_1p32V_m40C.spef
  c25f3124f07ec2c7304b5ad22bf8d7c01cfc935e364a4e4f11bf0a957a9d97b8  olenek_rf_func.sdc
  2031cfbf6942db274f2a4c19428d362b3b01de09be60104d71a1eec27dc3e26d  olenek_rf_shift.sdc
  dad7cb7f6871e456a4eb028e4a6f3cc6597f38e4d62b379aaa7ca653ea888046  olenek_rf_slow_1p08V_125C.lib
  9372bf7781420d15f9836e20413276c45e960d0f2ac99d92fe9d5a9a3afda7d7  olenek_rf_slow_1p08V_125C.spef
  f6d4096647801a6e4d8bf7ef15eda3bcb25cdf4736d5ba55abb7aad9f07e52be  olenek_rf_typ_1p20V_25C.lib
  71a8d76834704692413089b8e18faba8956454c25383911da176fd4388a026dc  olenek_rf_typ_1p20V_25C.spef

The GDS, the final netlist and the SPEF files are not committed. ``make handoff``
rebuilds them, and a rebuild from a clean checkout gave the same netlist and DEF
as the build of the ECO and closure runs.

The GDS of 1.0 carries its build date in the library record and in every structure
record, so a rebuild from 69e8cf0 gives a GDS checksum other than the one above
while every other view matches. The GDS merge now writes these dates as zero, so a
rebuild from a release commit gives the recorded checksum from the next release on.
At commit d837df0 with uncommitted changes, the merge of the 1.0 DEF gave the same
file twice, a minute apart, and that file equals the 1.0 GDS with its dates set to
zero::

  93990dcd8775e23e41bf4b735a0f4c875f2b56f109108501c95bf806e40d4c80  olenek_rf.gds (dates zero)

The three worst paths per mode of rl-1, at the slow corner for setup and the fast
corner for hold, and the clock report of the same layout are kept in
``runs/timing_1.0.txt`` (``make timing-excerpts``).

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

* The clock wire check: 11 tapered segments on 6 of 2,045 clock nets above the leaf
  level, 32.4 um of 297.4 mm (``runs/clock_wires.rst``, ``signoff/pending``).
* Global routing ends 1,640 tracks over its adjusted capacity before detailed
  routing (``runs/congestion.rst``); detailed routing leaves no marker.
* The intake of the views fails at the slow corner on six port differences
  4 to 14 ps past their listed ranges (``runs/intake.rst``).

Release 1.1
-----------

In progress.
