Flat timing at sign-off's extraction
====================================

The chip's sign-off times the top with the partition as a Liberty view, so the only check
of a path across the partition boundary with both levels' wires is the project's flat
timing (``make flat-timing``). It links both netlists, reads both levels' extraction and
times every sign-off mode at the slow and fast corners. On release 1.2 it read hold
+0.026 ns at the fast corner, on the path from ``u_sequencer/u_pass/ctl_length[7]`` into
``u_corr/u_ctrl/desc_length_q[7]``, and +0.038 ns on paths inside the top, where the
chip's sign-off reads +0.071 ns. The flat figures and sign-off's therefore disagreed even
where the partition takes no part.

Cause
-----

Flat timing read the kit's standard-cell Liberty (revision 0.1.4) and both extractions at
nominal. Sign-off reads the flow platform's cell Liberty (revision 0.1.3) and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one. With sign-off's file and
scaling the flat figures inside the top equal sign-off's to the digit (table below).

The partition's views had three faults of their own, all on the side that the chip's
sign-off and its hold repair see:

* They were written from the nominal extraction at every corner.
* They were written with the kit's cell Liberty, while the partition's sign-off reads the
  platform's.
* ``write_timing_model`` sets the SDC's derates aside while it builds the model (it swaps
  out the derating factors with the port delays), so every setup and hold check at an
  input lacked the partition's own 5% OCV. The top applies its derates to the view's
  clock-to-output arcs but never to a check, so that OCV was lost. A view written with
  derates of 0% and of 10% in the session was the same file.

Each view was already written in a session of its own. We confirmed that this matters:
with slow and fast loaded in one session and ``write_timing_model -scene fast``, the fast
view took the slow corner's nominal conditions (1.08 V, 125 C) and a clock to ``code_rd``
of 2.17 ns against 0.95 ns.

Fix
---

* The partition's finish stage keeps ``final_slow.spef`` and ``final_fast.spef`` beside
  ``final.spef`` (written by ``write_corner_spefs``, now make outputs) and its reports read
  them. Reading a copy checks that its header carries sign-off's unit for the corner.
* Each view is timed with sign-off's cell Liberty and its own corner's copy (nominal at
  typical), and the session stops unless that corner alone is loaded. After
  ``write_timing_model`` the session times each input's setup and hold margin again the
  way the model does (input delay 0 on the ideal clock edge, no uncertainty), once with
  the partition's derates and once without. The figure without them must equal the
  model's within 1 ps (all 846 came back within 0.01 ps at each corner), and the figure
  with them replaces it. A model with one margin spoiled by 10 ps was refused. ``scripts/check_views.py`` then
  holds every clock-to-output table of the three views slower at slow than at typical and
  at typical than at fast. It fails the two-corner fast view above and passes the new ones.
* Flat timing reads sign-off's cell Liberty and each level's corner copy from the finish
  stages, one corner a session, and its report names the Liberty, its revision and each
  file's capacitance unit. Both files are read without ``-corner``: with it, the second
  ``read_spef`` into the corner took the place of the first, and 35,332 chip drivers were
  left without parasitics (hold read -0.275 ns). The chip's finish stage does not keep its
  corner copies yet, so for this run they were written from its ``final.spef`` with
  ``write_corner_spefs``.
* Flat timing also times the chip as sign-off does, on the partition's views, and sets
  the worst setup and hold through each boundary pin beside the flat figure. A pin where
  the view reads more hold slack than the layout by over 5 ps and 2% of the flat slack is
  a miss. On release 1.2's views that failed 75 to 123 pins in each mode and corner; on the
  new views it passes.

The changes are commits ``6171a23`` (finish stage), ``27c7bf6`` (views), ``957309c`` and
``d464fca`` (flat timing). They were run on release 1.2's layout (the final databases of ``2cae9bc``),
with the partition's finish stage and views remade by make, at 4 threads. A build of
``838cf8c``, whose flow is that of the main line before these, gave the same partition layout and a chip netlist
that differs only in which of two SRAM-input diodes carries which name; flat timing on
that chip gave the same report to the last digit.

Before and after
----------------

.. list-table:: Worst slack in ns, on one layout. Sign-off on release 1.2's views is that
   release's run, on the new views ``signoff run --only timing``. Bist equals func.
   :header-rows: 1

   * - Mode, corner
     - Flat before (kit Liberty, nominal)
     - Flat after (sign-off's Liberty and scaling)
     - Sign-off, release 1.2 views
     - Sign-off, new views
   * - func setup, slow
     - +0.455
     - +0.317
     - +0.3167
     - +0.3167
   * - func setup, fast
     - +2.945
     - +2.977
     - +2.9770
     - +2.9770
   * - shift setup, slow
     - +6.595
     - +6.426
     - +6.4264
     - +6.4264
   * - shift setup, fast
     - +11.261
     - +11.359
     - +11.3586
     - +11.3586
   * - func and shift hold, slow
     - +0.154
     - +0.108
     - +0.1081
     - +0.1081
   * - func and shift hold, fast
     - +0.026 (into the partition)
     - +0.060 (into the partition)
     - +0.0707 (inside the top)
     - +0.0536 (into the partition)
   * - func and shift hold inside the top, fast
     - +0.038
     - +0.071
     - +0.0707
     - +0.0707

Flat setup and hold pass in every mode at sign-off's scaling. The flat worst hold at the
fast corner is still the path into the partition, at +0.0605 ns. On the new views the
chip's sign-off reads +0.0536 ns, on the same kind of path: its own hold report lists
``ctl_step[28]``, ``ctl_code_sel[2]`` and ``ctl_length[7]`` into the partition at +0.0536,
+0.0558 and +0.0567 ns, the figures that flat timing's session on the views gives below.
Sign-off now sees less slack at the boundary than the layout has, where it saw more.

For the flat figure alone, on the worst path at the fast corner in func: kit Liberty and
nominal +0.0258 ns, kit and scaled +0.0246, sign-off's Liberty and nominal +0.0618, both
of sign-off's +0.0605. The Liberty gives 36 ps and the scaling -1 ps.

Boundary paths, fast corner
---------------------------

The worst hold paths through the boundary, by flat slack, against the chip timed on each
set of views. The gap is the view's slack less the flat slack, in ps. Func and bist give
the same paths and figures; shift gives the same paths into the partition, and out of it
the drain's ``mag_lane`` and ``mag_tag`` bits (``mag_lane[2]`` +0.4738 flat, +0.4922 on
release 1.2's view, +0.4678 on the new one).

.. list-table:: func (and bist), fast corner, slack in ns
   :header-rows: 1

   * - Boundary pin, flat path
     - Flat
     - Release 1.2 view (gap)
     - New view (gap)
   * - ``ctl_length[7]``, ``u_pass/ctl_length[7]`` to ``u_ctrl/desc_length_q[7]``
     - +0.0605
     - +0.0799 (+19.4)
     - +0.0567 (-3.8)
   * - ``ctl_code_sel[2]``, to ``u_ctrl/desc_code_sel[2]``
     - +0.0613
     - +0.0824 (+21.1)
     - +0.0558 (-5.5)
   * - ``ctl_code_phase[6]``, to ``u_ctrl/desc_code_phase[6]``
     - +0.0616
     - +0.0838 (+22.2)
     - +0.0590 (-2.6)
   * - ``ctl_code_phase[10]``, to ``u_ctrl/desc_code_phase[10]``
     - +0.0633
     - +0.0834 (+20.1)
     - +0.0596 (-3.7)
   * - ``ctl_step[28]``, to ``u_ctrl/desc_step[28]``
     - +0.0655
     - +0.0851 (+19.6)
     - +0.0536 (-11.9)
   * - ``code_addr[0]``, ``u_code/read_addr_q[0]`` to the code store's ``A_ADDR[0]``
     - +0.4039
     - +0.4283 (+24.4)
     - +0.3963 (-7.6)
   * - ``code_addr[7]``, to ``A_ADDR[7]``
     - +0.4129
     - +0.4383 (+25.4)
     - +0.4056 (-7.3)
   * - ``code_addr[8]``, to ``A_ADDR[8]``
     - +0.4364
     - +0.4608 (+24.4)
     - +0.4287 (-7.7)
   * - ``mag_lane[2]``, ``u_drain/mag_lane[2]`` to ``u_map_update/pair_addr_q[1]``
     - +0.4738
     - +0.4922 (+18.4)
     - +0.4678 (-6.0)

Over all 265 boundary pins at the fast corner, the new views read between 85.5 ps less
and 6.6 ps more hold slack than the layout; release 1.2's read between 48.6 ps less and
40.3 ps more.

The gap in numbers
------------------

On ``ctl_length[7]`` the chip on release 1.2's view read 19.4 ps more hold slack than the
layout. Views written in turn with each fix, and the chip timed on each:

.. list-table:: func, fast corner, top read with sign-off's Liberty and scaling
   :header-rows: 1

   * - View
     - ``ctl_length[7]``
     - ``code_addr[0]``
   * - Release 1.2 (kit Liberty, nominal, no derates)
     - +0.0799
     - +0.4283
   * - Extraction at 0.88
     - +0.0869
     - +0.4093
   * - Sign-off's Liberty as well
     - +0.1024
     - +0.3963
   * - Derates in the input checks as well (the new view)
     - +0.0567
     - +0.3963
   * - Flat layout
     - +0.0605
     - +0.4039

Scaling and Liberty alone move the view away from the layout on the way in, since they
shorten the partition's clock path to ``desc_length_q[7]`` more than its data path. The
derates bring it back: in the layout the capture clock takes about 0.75 ns from the
partition's ``clk`` pin to the flop and the data about 0.19 ns from the pin, so 5% late on
the one and 5% early on the other is about 47 ps, and the hold margin of that check rose
by 45.7 ps. What is left (-3.8 ps) is mostly the view's clock pin, which carries the
partition's whole clock-net capacitance (0.090 pF) as a lumped load and makes the top's
``corr_clk_buffer17478`` 3.9 ps slower than in the layout. On the way out the derates
change nothing, since the top derates the view's clock-to-output arcs as the flat timing
derates the cells inside them; there the scaling and the Liberty take the view from 24.4
ps kinder to 7.6 ps harsher than the layout.

Some lines from the reports::

  flow: views: hold margins of 423 input checks up by 0.0416 to 0.0609 ns with the partition's derates
  flow: views: hold margins of 423 input checks up by 0.0973 to 0.1512 ns with the partition's derates
  views: PASS, 384 clock-to-output tables, each slower at slow than at typ and at typ than at fast
  fast: chip parasitics build/mahlab_chip/final_fast.spef (*C_UNIT 0.88 PF)
  flat timing: PASS, worst setup +0.317 ns, worst hold +0.060 ns
  miss: the partition's view reads more hold slack than the flat layout at 123 boundary pins in func fast, most at u_core/u_corr/smp_rd (40.3 ps: +0.7348 against +0.6945 ns)
  figures: period_ns=8.5106 setup_slack_ns=0.3167 hold_slack_ns=0.05361 timed_endpoints=48561 exceptions=22 excepted_endpoints=7717 max_delays_ns=32.755

The first two lines are the fast and slow views, the ``miss`` line is flat timing on
release 1.2's views, and the last line is sign-off's timing on the new views.

The chip
--------

The chip's layout was repaired against release 1.2's views, which at the fast corner read
20 to 66 ps more hold slack at the partition's inputs than the new ones (28 ps on the
median pin). It still passes: flat +0.060 ns, and sign-off +0.054 ns on the new views.
The chip's placement and every later stage take the partition's views as inputs, so make
builds the chip again from placement once the views change, and only that build lets the
chip's hold repair, with its 0.06 ns margin, see the new figures. Even without it, the
chip's sign-off hold figure on the new views (+0.0536 ns) differs from the +0.0707 ns in
``runs/signoff.csv`` by more than the record check's 2%, until a run records it.

The partition's finish stage now reports on the scaled copies: setup +0.052 ns at the slow
corner (+0.269 ns at nominal) and hold +0.049 ns at the fast one (+0.047). That summary
times the flow's own constraints, with ``scan_en`` free at the core period and the kit's
Liberty, and is not sign-off's figure (+1.238 ns in func). The partition's DEF, netlist,
GDS and nominal SPEF are unchanged, so its sign-off is too.

Not run
-------

* The chip was not rebuilt on the new views, and neither level's whole sign-off was run:
  only ``signoff run signoff/mahlab_chip.toml --only timing`` on release 1.2's layout with
  the new views (8 of 8 timing checks pass).
* The chip's finish stage does not yet keep its own corner copies; here they were written
  from its ``final.spef``.
* The typical corner is not timed flat, as before.
* A view's input checks are scalars timed with a sharp input edge, so on setup the view
  can read more slack than the layout where the top drives a partition input with a slow
  edge: up to 318 ps on ``code_word[39]``, whose flat setup slack is +5.25 ns at the slow
  corner. The comparison with the views judges hold only.
* The placed partition's early views (``make corr-abstract``) and the chip's hand-off
  models are still written without the derates in their input checks.
* The clock report reads the kit's Liberty at nominal, as before, and gave release 1.2's
  report unchanged. The power windows read their sta session through the same procedure
  with its defaults and were not run again.
