Release 1.0
===========

Release 1.0 is commit ``bd786a5``: the solver and clock network change for the
partial-load power budget, at both levels, from synthesis to GDS. **The chip is not signed
off**: its whole sign-off gives SIGNOFF FAIL on the electrical check (one unbuffered test
net, below), and ``signoff run --release`` gives SIGNOFF FAIL on that and on the top-layer
item, a fault of the command. The partition is signed off (SIGNOFF PASS, with ``--release``
as well).

What was run
------------

On a fresh clone of ``bd786a5`` with an empty HOME, the machine's tools and kit, and the
default thread counts (8 for the chip flow, 6 for each sign-off run),
``SIGNOFF_RECORD=1 make signoff`` built both levels from synthesis to GDS, signed each off
whole with ``--record``, and ran the project's checks. Once the chip's GDS existed, the
project checks were also started by their make rules in the same clone while the chip's
sign-off ran, so that ``make signoff`` found the finished ones done. After ``make signoff``,
``signoff run --release`` ran on each level in the same clone (``-j 4`` for the partition,
``-j 6`` for the chip). Run times: the partition to GDS and views 910 s, its sign-off 450 s,
the chip to GDS 5,161 s, the chip's sign-off 2,883 s, and the whole ``make signoff``
3 hours 26 minutes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/mahlab_corr.toml --record``
     - SIGNOFF PASS, 26 passed (setup +1.2378 ns, hold +0.07528 ns, 22.743 mW; the same
       figures as the partition's last layout)
   * - ``signoff run signoff/mahlab_corr.toml --release``
     - SIGNOFF PASS, 27 passed, the record item among them
   * - ``signoff run signoff/mahlab_chip.toml --record``
     - SIGNOFF FAIL, 27 passed; failed: electrical; open: routing (the top layer, pending
       as a fault of the command)
   * - ``signoff run signoff/mahlab_chip.toml --release``
     - SIGNOFF FAIL, 28 passed; failed: routing, electrical

The chip's figures: setup +0.2533 ns (func and bist, slow corner), hold +0.0361 ns (shift,
fast corner; func and bist +0.0556 ns), 38.17 mW at full load (sign-off's typical
corner), IR drop 0.500% (VDD) and 0.553% (VSS) against 1.1%, DRC clean with density, LVS
clean (199,658 instances, 35,604 nets), 48,561 timed and 7,717 excepted endpoints, 27,281
synthesized cells (24,957 logic cells), bench 519 cycles a pass and 1.022 solve cycles a
hypothesis, coverage 99.4% of lines and 98.6% of branches, mutants 96.7% and 100%.

The electrical failure: slew at 86 pins in the slow corner (41 typical, 1 fast). The
``test_mode`` pad drives 86 pins across the chip unbuffered, with a 4.32 ns edge at the
pad's output (limit 1.2 ns) and 4.13 ns at the map wrappers' request gates (limit
2.507 ns). The solver change forces each SRAM's request pins low in ``test_mode``, which
gave the net its many loads; the flow holds ``test_mode`` at 0 by case analysis, and
``repair_design`` leaves a net alone while it is held constant, so no stage buffered it.
The flow reported the miss from placement on (``place_drv.rpt``, ``final_drv.rpt``) and
nothing stopped on it. The flow now frees held ports for ``repair_design`` (commit after
the release); on this layout's placement that leaves 3 loads on the pad's net and no slew
miss on it, but no layout has been built with it yet.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in ``make signoff``
   * - Scan shift, partition and chip
     - PASS: 3,015 and 7,923 flops on the eight chains, every chain shifting with
       ``spi_cs_n`` low and high
   * - Four-state reset
     - PASS: 7,923 flops, 3 latches, 393 clock gates; every control output known
   * - Route layers
     - PASS
   * - Antenna ratios, stricter deck
     - FAIL: 18 markers on 4 gate polygons, cumulative ratio 200.4 on
       ``u_regfile/cfg_grid_e[1]`` (a flop's data input, Metal3 to TopMetal2) and 200.2 on
       ``u_maps/_1930_`` (a nand2 input on ``map_host_wdata[23]``). The SRAM inputs are
       all below 180 after the ECO's diodes; these two are standard-cell gates, which
       the ECO gives no diode
   * - Flat timing
     - PASS: setup +0.382 ns, hold +0.008 ns (shift, fast corner) with the flow's
       extraction at nominal
   * - Clock report
     - PASS: latest insertion 3.066 ns from the clk pad, 99.6% of flops gated (7,890 of
       7,923)
   * - Power windows
     - FAIL in the release run: the script stopped at its first window (``invalid
       command name flat_file``), see below
   * - Power report
     - FAIL in the release run, for the same reason
   * - Hand-off views
     - PASS: 22 files with their manifest

The power windows and power report scripts called two shared Tcl procedures by names that the
refactor of ``bd786a5`` had changed. The call sites were mended after the release, and
both checks were then run by their make rules on the release's own build, unchanged:

* Power windows: PASS. Idle 1.025 mW, 3.9% of full load (limit 15%); full load 26.52 mW;
  partial load 10.38 mW, **39.1% of full load** (limit 40%).
* Power report: PASS. Static drop through both levels at 1.25 times full load 0.826%
  (VSS) and 0.751% (VDD) against 2%; at full load 0.660% and 0.601% against 1.6%, of which
  the partition's own share is 0.079% and 0.076% against 0.5% and the top's 0.581% and
  0.526% against 1.1%. Its picture of both rails is ``runs/release_1_0_ir_drop.png``.

Partial-load power by part
--------------------------

The specification's budget for the partial window, aimed at 36% (10.1 mW) routed, against
the estimate at the clock tree stage of the same RTL and tree (``chip_power_round2``) and
the routed release layout. Standard cells only, the workload's own activity, the typical
corner.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (mW)
     - Tree stage (mW)
     - Routed (mW)
   * - Solver registers and logic (``u_solver``)
     - 4.5
     - 4.54
     - 4.69
   * - Map read path (``u_maps``)
     - 1.8
     - 1.91
     - 2.17
   * - Clock network active in the window
     - 2.5
     - 2.82
     - 2.93
   * - Sequencer, map update and the rest
     - 1.3
     - 0.54
     - 0.59
   * - Partial window
     - 10.1 (36%)
     - 9.81 (37.1% of 26.46)
     - 10.38 (39.1% of 26.52)

Routing added 0.57 mW, most of it in the map read path and the clock network, whose
nets are long. The 40% limit is met with 0.23 mW to spare; the solver, the map read path
and the clock network are each over their share of the 36% aim.

Still open
----------

* The chip's electrical check: the ``test_mode`` net above. The flow's fix is committed
  and not yet laid out.
* The chip's top-layer item: the command counts the bond pads' TopMetal2 port pins as
  signal routing above Metal5 (a 'tool:' row); ``make route-layers`` stands in and passes.
  Under ``--release`` it fails, as nothing may be open there.
* The stricter antenna deck: two standard-cell gates at 200.2 and 200.4 against 200.
* Hold in shift at the fast corner is +0.036 ns, below the +0.05 ns held for this
  closing run (setup, +0.253 ns, is above the +0.19 ns asked): the shift mode's hold repair in the flow targets 0.03 ns on the kit's own
  Liberty, which reads it pessimistically by about 0.03 ns (``runs/chip_flow_liberty.rst``).
* The flow's last setup figure (ECO +0.082 ns, finish +0.029 ns) is 0.17 ns and more
  below sign-off's +0.253 ns. The cause is the standard cells' Liberty: the flow reads the
  kit's revision 0.1.4, sign-off the flow platform's 0.1.3; a trial with sign-off's file
  agreed to 1 ps but did not close (``runs/chip_flow_liberty.rst``).
* The power windows and power report failed inside the release run on a script fault;
  their passing figures come from the mended scripts on the same build, not from
  ``make signoff`` itself.
