Release 1.2
===========

Release 1.2 is commit ``2cae9bc``: release 1.1's flow and RTL, and a new step at the end of
the chip's finish stage that times the final layout in each sign-off mode with the flow's
own extraction, once with the standard-cell Liberty that the repairs read and once with the
one that sign-off reads (``reports/final_timing.rpt``). It was built by ``make signoff`` from
an untouched clean checkout. The partition is signed off (SIGNOFF PASS, with ``--release``
as well). **The chip is not signed off**: its whole sign-off gives SIGNOFF OPEN, with every
item passed except the top-layer item, which is a fault of the command (a 'tool:' row), and
``signoff run --release``, where nothing may be open, fails on that item alone. Every
project check of ``make signoff`` passes.

What was run
------------

``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of ``2cae9bc`` with an empty HOME, the
machine's tools and kit and the default thread counts (8 for the chip flow, 6 for each
sign-off run), started at 20:40 UTC on 2026-12-24 and not touched while it ran. As for the
earlier releases, the stricter antenna deck, the power windows, the power report, flat
timing and the clock report were started by their make rules in the same clone once the
chip's GDS existed, so that ``make signoff`` found them up to date; the hand-off views were
left to ``make signoff`` alone. ``signoff run --release`` ran on each level in the same clone
(``-j 4``, each with its own output folder): the partition's from 23:05 UTC, beside the
chip's last GDS step and its sign-off, and the chip's from 23:30 UTC, beside the chip's
sign-off. Neither writes into the build that ``make signoff`` reads.

Run times: the partition to GDS and views 1,159 s, its sign-off 483 s; the chip from
synthesis to GDS 7,162 s, its sign-off 4,391 s (2,955 s for release 1.1; here both
``--release`` runs and the stricter antenna deck, 2,738 s, ran beside it); 13,615 s in all
(3 hours 47 minutes) from the start to the last step.

The layout is release 1.1's. Make built every stage anew; the partition's final DEF and the
chip's routed database are byte for byte release 1.1's, and the chip's final DEF differs
from release 1.1's only in the names of three diodes at SRAM inputs, which the ECO placed
at the same sites on the same nets in another order. The layout picture drawn from this
run's GDS is the same file as ``runs/chip_routed.png``. The chip's sign-off figures equal
release 1.1's to the last digit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/mahlab_corr.toml --record``
     - SIGNOFF PASS, 26 passed (setup +1.2378 ns, hold +0.07528 ns, 22.743 mW)
   * - ``signoff run signoff/mahlab_corr.toml --release``
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/mahlab_chip.toml --record``
     - SIGNOFF OPEN, 28 passed; open: routing (the top layer, pending as a fault of the
       command)
   * - ``signoff run signoff/mahlab_chip.toml --release``
     - SIGNOFF FAIL, 29 passed; failed: routing (the top-layer item, which ``--release``
       does not let stand open)

The chip's figures: setup +0.3167 ns (func and bist, slow corner); hold +0.0707 ns at the
fast corner in every mode (func, shift and bist), +0.0826 ns typical, +0.1081 ns slow;
38.19 mW at full load (sign-off's typical corner); IR drop 0.553% (6.64 mV) against 1.1%;
DRC clean with density; LVS clean; electrical 28 of 28 (no slew, capacitance or fanout
miss); 48,561 timed and 7,717 excepted endpoints; 27,281 synthesized cells, 24,957 logic
cells; bench 519 cycles a pass and 1.022 solve cycles a hypothesis; coverage 99.4% of lines
and 98.6% of branches; mutants 96.7% and 100% of control mutants. The partition's: setup
+1.2378 ns, hold +0.07528 ns, 22.743 mW, IR drop 0.077%, coverage 100% and 99.4%, mutants
93.3% and 90%. Every figure that ``--record`` wrote into ``runs/signoff.csv`` equals release
1.1's.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in ``make signoff``
   * - Scan shift, partition and chip
     - PASS
   * - Four-state reset
     - PASS: every control output known
   * - Route layers
     - PASS at both levels
   * - Antenna ratios, stricter deck
     - PASS: 0 markers. The last routing step's margin round put 35 diodes on 18 nets
       within 5% of the limit
   * - Flat timing
     - PASS: setup +0.455 ns, hold +0.026 ns, with the flow's extraction at nominal
   * - Clock report
     - PASS: latest insertion 3.047 ns from the clk pad (limit 3.5), 99.6% of flops gated
   * - Power windows
     - PASS: idle 1.037 mW, 3.9% of full load (limit 15%); full 26.544 mW; partial
       10.395 mW, **39.2% of full load** (limit 40%)
   * - Power report
     - PASS: static drop through both levels at 1.25 times full load 0.826% (VSS) and
       0.752% (VDD) against 2%; at full load 0.661% and 0.602%. The picture it drew is the
       same file as ``runs/release_1_1_ir_drop.png``
   * - Hand-off views
     - PASS: 22 files with their manifest, built once, by ``make signoff``

Partial window by part (standard cells, the workload's activity, typical corner), routed:
solver 4.689 mW (budget 4.5), clock network 2.943 mW (2.5), and the rest as in release 1.1;
10.395 mW in all against the 10.1 mW aim (36%) and the 10.62 mW that 40% allows.

The flow's last figures against sign-off
----------------------------------------

The finish stage now times the final layout in func, shift and bist, on its own extraction
with sign-off's capacitance scaling (1.12 at the slow corner, 0.88 at the fast), and writes
the table below. The kit column reads the standard cells' Liberty that every repair of the
flow reads (the kit's revision 0.1.4); the platform column reads the flow platform's
revision 0.1.3, which sign-off reads (run record "Flow against sign-off: the standard
cells' Liberty").

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Flow, kit's Liberty
     - Flow, sign-off's Liberty
     - Sign-off
   * - func and bist
     - setup, slow
     - +0.1975 ns
     - +0.3167 ns
     - +0.3167 ns
   * - func, shift and bist
     - hold, fast
     - +0.0602 (func, bist), +0.0567 (shift) ns
     - +0.0707 ns
     - +0.0707 ns
   * - func, shift and bist
     - hold, slow
     - +0.0856 ns
     - +0.1081 ns
     - +0.1081 ns

With sign-off's Liberty the flow's last figures agree with sign-off's within 0.1 ps, inside
the 25 ps asked. The repairs themselves still read the kit's later and slower revision, so
the ECO works with 0.12 ns more setup pessimism than sign-off applies; the trial that moved
every stage onto sign-off's file did not close (setup -0.006 ns and a shift hold miss at the
slow corner), and the ECO's setup margins of 0.1 and 0.2 ns on Steiner estimates are still
in place. The finish stage's older summary (``final_summary.txt``, +0.108 ns setup, from the datapath
reset synchronizer to a map read register) times the chip SDC without a sign-off mode, with
``scan_en`` free at the core period, which no sign-off mode does, and is not comparable.

The ECO's last session
----------------------

As in release 1.1, the last session's setup repair stopped at its first pass on RSZ-0074
(``u_core/u_solver/_0622_``: its global route reaches one of its two pins); the flow caught
that error alone, went on to hold repair and recorded ``setup_repair_stopped``. The net's
incomplete global route is not mended.

Still open
----------

* The chip's top-layer item: the command counts the bond pads' TopMetal2 port pins as
  signal routing above Metal5 (a 'tool:' row, retried with signoff 1.6d: same fault);
  ``make route-layers`` stands in and passes. Under ``--release`` it fails.
* The ECO repairs on the kit's Liberty with setup margins on Steiner estimates; the flow's
  prediction of sign-off comes from the finish stage's second reading, not from the repair.
* The last ECO session's setup repair stops on an incomplete global route (RSZ-0074).
* The SPEF scaling is now copied in four scripts (``eco.tcl``, ``eco_sizing.tcl``,
  ``finish.tcl`` and ``final_timing.tcl``).
