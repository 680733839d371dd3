Chip: partial-load power recovery, first attempt
================================================

Release 1.2 spends 39.2% of full-load standard-cell power in the partial window (10.40 of
26.54 mW) against the specification's 40% limit and its 36% aim (Recovery to 36%). This
attempt looked for what runs in that window without work, changed the RTL where the
split showed it, and measured each idea at the tree stage before routing.

Where the window goes
---------------------

The split came from a build of commit ``838cf8c``, whose layout is release 1.2's: the
tree stage (``make chip-cts``, then ``make power-windows ANALYSIS_DEV=cts``) and the
routed chip (``make chip-finish power-windows``). The tree stage gave 9.78 of 26.45 mW
(37.0%), the routed chip release 1.2's own 10.40 of 26.54 mW (39.2%)::

    power windows: DEVELOPMENT (estimated chip wires, not a sign-off figure), idle/full 3.8% (limit 15%), partial/full 37.0% (limit 40%), full 26.45 mW
    power windows: PASS, idle/full 3.9% (limit 15%), partial/full 39.2% (limit 40%), full 26.54 mW

Beyond ``tb/power/unit_split.tcl`` (unit, block, register group, clock pin), the clock
cells were listed by the root above them, every flop's clock rate set beside its output's
toggle rate, and every gate's open share taken from its two pins' activity. The
specification's table (Recovery to 36%) lists what was found. The main items, in mW of
the partial window at the tree stage:

* The map update's operand and the host read-back followed the solver's read registers,
  against the specification's own text: 0.12 in ``u_map_update`` and 0.06 in the
  register file and the read-back mux.
* ``fresh_q`` and ``bist_fail`` (ten flops each) clocked every cycle without a change,
  0.05 each. ``half_1_q`` and ``half_2_q`` took 0.19, their leaf trees 0.06.
* 97 gates stayed shut on a running clock (0.17 in the gates themselves): five a track
  and 24 of the solver's grid decision.
* 325 ``sg13g2_buf_1`` on the maps' address pins, for the macros' 0.28 to 0.64 ns of
  hold at the fast corner.
* No map read repeats a word in the workload, whose n steps are 2.15 to 7.25 samples.

Routing added 0.62 mW, most of it in the map read path (1.87 to 2.17 mW), where the
routed chip has 0.21 mW more buffers: hold buffers on the SRAM inputs (``sg13g2_buf_1``,
0.19 to 0.32 mW) and the ECO's buffers beside the macros (``sg13g2_buf_4``, 0.08 to
0.13 mW).

What was tried
--------------

The change was reviewed before the RTL changed (doc/design_review.rst, "Review of the
partial-load power recovery"), which removed the ``fresh_q`` gate and the merged step and
decision gates. The Liberty ruled out delay cells for the SRAM hold: ``sg13g2_dlygate4sd3_1``
gives 0.42 ns for 0.021 pJ a transition and ``sg13g2_buf_1`` 0.115 ns for 0.0061 pJ. The
other ideas went through the tree stage, each build from synthesis on 4 threads, with
the partition's routed views unless the row says otherwise:

.. list-table:: Tree stage, partial window
   :header-rows: 1

   * - Build
     - Partial (mW)
     - Full (mW)
     - Partial / full
     - Setup / hold (ns)
   * - Release 1.2's RTL (``838cf8c``), the partition's placed views (the split above)
     - 9.784
     - 26.447
     - 37.0%
     - +0.164 / +0.050
   * - Release 1.2's RTL (``838cf8c``)
     - 9.813
     - 26.463
     - 37.1%
     - +0.128 / +0.013
   * - Followers, collar gates (also the two-port ones), half flag in the wrappers,
       merged step and decision gates, north sum drawn into the channel, the partition's
       placed views
     - 9.604
     - 26.538
     - 36.2%
     - +0.042 / +0.050
   * - Followers and collar gates, north sum drawn into the channel
     - 9.620
     - 26.414
     - 36.4%
     - +0.010 / +0.023
   * - Followers and collar gates (kept, ``10bf02a``)
     - 9.447
     - 26.414
     - 35.8%
     - +0.135 / +0.023

The half flag saved the solver 0.19 mW but cost the map read path 0.12 mW, because each
wrapper's flag drives its 32 half selects across to the arm sum, and the ten flags took
the map root to 71 sinks. Over 64 the tree builder adds a level, and the root's groups
rose from 0.32 to 0.40 mW, which also raised the full window by 0.09 mW. Drawing the north
sum into the channel, with its cells' relative places scaled into a 537 by 106 um box
after global placement, lengthened its path to the compare and left the read registers'
nets as long as before: 0.17 mW more and 0.125 ns less setup. A placement region could not
be used for it, since the global placer counts the partition's area into every region and
diverged (GPL-0304). The corner sum drawn the same way displaced phase tracks 8 and 9 by up
to 386 um, and their paths missed setup by 1.3 ns after placement.

Kept
----

Commit ``10bf02a`` holds the map update's and the read-back's selects at zero outside
their own cycles and clocks each single-port wrapper's ``bist_fail`` through its own gate.

.. list-table:: Partial window by part, mW (full and idle windows of the same builds)
   :header-rows: 1

   * - Part
     - Synthesis, before
     - Synthesis, after
     - Tree stage, before
     - Tree stage, after
   * - Solver registers and logic
     - not split
     - not split
     - 4.539
     - 4.479
   * - Map read path
     - not split
     - not split
     - 1.910
     - 1.739
   * - Clock network
     - not split
     - not split
     - 2.823
     - 2.826
   * - Sequencer, map update and the rest
     - not split
     - not split
     - 0.542
     - 0.403
   * - Partial window
     - 6.527
     - 6.383
     - 9.813
     - 9.447
   * - Full window
     - 24.466
     - 24.435
     - 26.463
     - 26.414
   * - Idle window
     - 0.334
     - 0.334
     - 1.005
     - 1.014

At synthesis (``make power-windows ANALYSIS_SYNTH=1``, ideal clocks) the window falls from
26.7% to 26.1%, at the tree stage from 37.1% to 35.8%, 0.37 mW. The map update fell from
0.122 to 0.009 mW and the register file from 0.057 to 0.018 mW. The solver's 0.06 mW is
placement, since its RTL did not change. The tree stage's worst setup path is the register
file's ``cfg_grid_e[0]`` into a solver gate's enable at +0.135 ns (+0.128 ns before), the
same kind of path as before the change, and its hold +0.023 ns (+0.013 ns).

Checks
------

* ``signoff run signoff/mahlab_chip.toml --only design,bench,coverage,mutants -j 3`` on
  the kept RTL: design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants 100% and 95%
  (one survivor, answered in tb/README.rst). Pass cycles 519, solve cycles 1,360 for
  1,331 hypotheses, as before.
* The same run on the build with the half flag and both collar kinds gave two survivors:
  the two-port collar gate's clock inverted, and the same ``load_steps`` mutant. The
  two-port collar gates were then left out, since their root is shut in the partial
  window.

Routed
------

The kept RTL went on through routing, the ECO and the finish stage with release 1.2's flow
and the partition's release 1.2 views (``make chip-finish power-windows``, 8 threads, on
the tree stage above), before the ECO and view changes of this session were merged::

    power windows: PASS, idle/full 3.9% (limit 15%), partial/full 37.5% (limit 40%), full 26.54 mW

.. list-table:: Routed partial window by part, mW
   :header-rows: 1

   * - Part
     - Release 1.2
     - Kept RTL, routed
     - Budget at 36%
   * - Solver registers and logic
     - 4.689
     - 4.588
     - 4.40
   * - Map read path
     - 2.173
     - 1.939
     - 1.95
   * - Clock network
     - 2.943
     - 2.980
     - 2.70
   * - Sequencer, map update and the rest
     - 0.590
     - 0.440
     - 0.50
   * - Partial window
     - 10.395 (39.2%)
     - 9.947 (37.5%)
     - 9.55 (36.0%)
   * - Full window
     - 26.544
     - 26.543
     -

Routing added 0.50 mW this time against 0.62 mW before. The map read path and the rest
are inside their budgets, the solver is 0.19 mW over and the clock network 0.28 mW.
``signoff run --only timing`` on this layout passes, with setup +0.2594 ns at the slow
corner on the sequencer's pass counter (``u_pass/slot[0]`` to ``u_pass/step[31]``, the path
that was worst in most tree trials of the run record "Chip: clock tree from a plan") and hold +0.0680 ns at the
fast corner on the code store's ``load_q[1]`` to ``dout_lo_q[31]``, in func and bist. Release
1.2 had +0.3167 and +0.0707 ns. Neither path passes through the changed logic, and this
layout is a development build, not the release.

Not run: sign-off other than timing on this layout, the gate-level bench on its netlist,
and the layout with this session's ECO and partition-view changes. Since the changes
reach 0.37 mW at the tree stage against the 0.8 mW that 36% needs there, 36% is not
reached by this attempt. The next attempts start from the
routed splits above: the hold buffers on the SRAM inputs and the ECO's buffers beside the
macros (0.21 mW added by routing), where a map macro clocked a stage earlier would meet
its address hold with fewer buffers, and the tracks' flops and trees, which run in every
walk cycle.
