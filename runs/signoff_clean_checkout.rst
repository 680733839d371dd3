Both levels rebuilt from a clean checkout
=========================================

``make signoff`` ran on a fresh clone of commit ``8e34734`` with an empty HOME, the machine's
tools and kit, and the default thread counts (4 for the flow, 6 for each sign-off run). It
builds both levels from synthesis to GDS, signs each off whole with ``--record``, and runs
the project's own checks of the final netlists and layouts.

Changes before the run
----------------------

Flat timing had found one unconstrained endpoint in shift, the D pin of
``u_core/u_sample_ready_sync/meta_q``. In test mode the reset bypass hands ``rst_n`` to
that synchronizer's data input, and ``rst_n`` had no clock in shift. The chip SDC now
gives ``rst_n`` an input delay against the test clock in shift, and its half-period bound
and dropped hold check stand as before. On the routed chip of ``chip_signoff_eco`` flat
timing then passed with the same slacks (setup +0.333 ns, hold +0.021 ns) and no line of
``check_setup`` left; before the change the same check failed on that pin.

``make route-layers`` was added. The command's top-layer item counts the chip's ports as
signal nets above Metal5 because their pins lie on the bond pads' TopMetal2, so that row of
``signoff/pending`` now starts with ``tool:``, and this check stands in for it.

Results
-------

The partition repeated ``corr_signoff_scan`` exactly (SIGNOFF PASS, setup +1.2378 ns, hold
+0.07528 ns, 22.743 mW, 15,811 synthesized cells), and its figures in ``runs/signoff.csv``
did not change. All 17 chip ECO sessions reported the same figures as the working build's run of
``chip_signoff_eco``; only the run times differed.

At both levels the final DEF and netlist are byte for byte those of the working build, and
the SPEF differs only in its date line. The GDS files differ in a few thousand bytes, which
were not inspected; sign-off's DRC and LVS passed on the rebuilt ones. Its sign-off (``-j 6``, 2,459 s) gave::

    SIGNOFF OPEN mahlab_chip (not signed off): 28 passed; open: routing; not applicable:
    lock, frozen, rebuilt, faults, record

with setup +0.19352 ns, hold +0.050516 ns and 39.187 mW, the figures already in
``runs/signoff.csv``. The lock item has nothing to compare in a clone on its own. The
only open item is the top layer, on the pending list as a fault of the command.

.. list-table:: Project checks of the rebuilt layouts
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition and chip
     - PASS, 3,015 and 8,154 flops on chains
   * - Four-state reset
     - PASS
   * - Route layers
     - PASS, no signal wire or via above Metal5 at either level, 30 ports on bond pads
   * - Flat timing
     - PASS, setup +0.333 ns, hold +0.021 ns
   * - Clock report
     - PASS, latest insertion 3.127 ns, 99.5% of flops gated
   * - Power windows
     - FAIL, idle 5.6%, partial 64.6% (18.12 of 28.03 mW), pending

The chip's project checks ran by their make rules in the same clone while its sign-off was
running, so the sign-off script found them done.

Run times: the partition to GDS and views 1,284 s, its sign-off 522 s, chip routing 6,942 s
(5,409 s in the clean run of ``825acab``, with fewer other jobs on the machine), the ECO
stage 4,580 s summed over its sessions, the chip to GDS 12,501 s, and the whole run 4 hours
47 minutes.
