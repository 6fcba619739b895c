BIST fault run and power window
===============================

Run bf-1 on the uncommitted changes of commit 05c4abe, with the RTL, the layout and
the baseline netlists unchanged. Groups: ``signoff run signoff/olenek_rf.toml
--only lock,design,bench`` (``build/fn1``), then ``--only mutants,coverage,gatesim``
(``build/fn2``) and ``--only power`` (``build/pw``), all with ``-j 4``. With the
mutants row taken out of ``signoff/pending``, ``--only lock,design,bench,mutants``
(``build/fn3``) passes every check it ran.

Cause
-----

No bench run made a bank fail its BIST, so ``bist_fail`` never rose, the collar's
fail branch (``olenek_bank`` lines 699 and 700) was never taken, and two mutants
survived for that reason alone: the fail-bit synchronizer of bank 10 and
``bist_write`` stuck at 1 in bank 5. The kit's macro model has no faults, and the
earlier attempt (mu-1 in ``runs/layout.rst``) reached it through a bind, which the
design check refuses.

The power window was written as 4,200 to 12,600 ns, taken from the workload case
of the time. A change to the case would have moved the back-to-back section and
left the numbers behind without a warning.

Fix
---

The bank macro now has its own simulation model, ``tb/sram_2p_fault.sv``, named as
the ``[[macro]] model`` in the sign-off configuration together with the kit's
behavioural core, which it instantiates unchanged. Without ``+stuck_banks`` it
passes every read through. With it, each named bank finds its number in its own
instance path and holds one cell stuck, each bank at its own address, bit and value
(see Memory BIST in ``doc/specification.rst``). The new case ``mbist_fault``, made by
``model/gen_cases.py``, runs one BIST that must fail and then waits for the core to
become ready. The testbench checks each ``BIST_FAIL`` bit against the mask, so a
clean bank that reads 1 fails the run as well as a faulty one that reads 0. The
reference model now accepts a failing BIST and refuses to predict the fail bits.
``tb/run.sh`` and ``scripts/gate_sim.sh`` use the same model, and the gate-level
check runs the fault case as a third run.

The testbench prints the ends of the workload's back-to-back section, from the first
trigger word of the longest gap-free run of accepted events to the last hit word of
its last event, and ``[power]`` names these figures instead of times.

Results
-------

The design check accepts the model, and all twelve runs pass. The fault run reads
``BIST_FAIL`` as ``8421`` on the RTL, the synthesized and final netlists from all four
starts, and on the final netlist in the simulator (``make gate-sim``)::

    NOTE bank 5: cell 8c bit 22 stuck at 1 (olenek_rf_tb.dut.u_bank[5].u_sram.u_macro)
    NOTE BIST done after 11277 cycles
    NOTE BIST fail bits 8421
    BENCH PASS

==============================  ==================  ==================
Item                            so-6 (5b9526a)      bf-1
==============================  ==================  ==================
Bench runs                      11                  12
Bench run time, all runs        5.4 s               9.6 s (fault run 1.0 s)
Mutants caught, all modules     25 of 30 (bar 26)   26 of 30
Mutants caught, control logic   15 of 20 (bar 14)   16 of 20
Line coverage                   99.84%              100% (1,249 of 1,249)
Branch coverage                 99.56%              99.78% (456 of 457)
Power window                    4200 to 12600 ns    4160 to 12609 ns
Workload power                  114.8 mW            114.95 mW
==============================  ==================  ==================

::

    mutants all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    mutants control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    note: activity is counted from 4160 to 12609 ns of the run's 14755.4

Both caught mutants fall to the fault run. With ``bist_write`` stuck at 1, every BIST
read of bank 5 is also a write of the expected data, which the macro returns
instead of the cell, so the stuck cell goes unseen and the bank's fail bit stays 0.
The row for the mutants is gone from ``signoff/pending``. The window grew by 49 ns
and the power by 0.1%.

Survivors
---------

Four survivors of the main draw remain, and no short run reaches them:

* ``u_projection[9].g_set[0].stored`` never reset: an offset set is loaded at the
  first word of every frame that binds it, before any cluster of that frame reads it.
* ``u_bank[9].bist_addr[4]`` inverted at ``B_BIST_ADDR``: the BIST reports only one
  sticky bit per bank, and March C- with one address bit inverted on one port still
  runs every element over every word, in reversed order for the down elements, with
  the same data, since the backgrounds depend only on address bit 0. A stuck or
  coupled cell fails the bank either way.
* ``u_bank[7]`` refresh credit stuck at 0: a missed refresh shows only after 32,768
  event numbers, about eight times the ``numbers`` case.
* ``u_road_finder[1].g_slot[3].end_write`` stuck at 1: the end write is always
  overwritten before the slot is read.

Not checked
-----------

The four-state check (``scripts/four_state.sh``) still reads the kit's macro model
and was not rerun. The whole sign-off was not run on these changes, and the recorded
figures in ``runs/signoff.csv`` are unchanged.
