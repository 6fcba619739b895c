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
1.1      in progress  in progress         in progress
=======  ===========  ==================  ================================================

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
