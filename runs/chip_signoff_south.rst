Chip: whole sign-off with the partition on the south edge
==========================================================

The chip of ``chip_floorplan_south`` (layout of commit ``819a1b6``: placement, tree, routing,
ECO, finish and GDS by the make rules, 4 threads) was signed off whole with ``signoff run
signoff/mahlab_chip.toml -j 10 --record``. The run took about 40 minutes, most of it DRC::

    SIGNOFF OPEN mahlab_chip (not signed off): 26 passed; open: routing, slack, clocks,
    electrical; not applicable: frozen, rebuilt, faults, record

Everything that fails is on the pending list, and the run wrote the chip's 23 figures to
``runs/signoff.csv``. The excerpt is ``chip_signoff_south.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``chip_signoff_first``
     - This run
   * - Setup, func and bist, slow corner
     - -1.476 ns, 83 endpoints
     - -0.060 ns, 6 of 12,027 endpoints (0.18 ns in all)
   * - Hold, every mode and corner
     - -0.470 ns (shift), -0.034 ns (func)
     - met, +0.059 ns
   * - Slew, slow corner
     - 28 pins over 2.507 ns on detoured nets
     - 12 SRAM inputs over their 0.595 ns limit (worst 0.757 ns)
   * - Capacitance
     - 21 pins over 300 fF
     - 5 SRAM data outputs over their 64 fF limit (worst 80.2 fF)
   * - Fanout
     - passed
     - one clock buffer with 16 loads against 8
   * - Clock slew, typical corner
     - 40 pins, worst 622 ps
     - 22 of 5,142 pins, worst 206 ps
   * - rtl
     - 531 registers and 15 SRAM inputs differ
     - passed
   * - routing, rules
     - the checker stopped on two-pin ports (DRT-0302)
     - passed
   * - routing, top_layer
     - 30 ports on TopMetal2
     - 30 ports on TopMetal2
   * - Power, full-load window, typical corner
     - 39.07 mW
     - 39.14 mW
   * - Static IR drop, fed at the supply pads
     - 0.561%
     - 0.569% (VSS), 0.514% (VDD), limit 1.1%
   * - DRC with density, LVS
     - clean, 28 of 28
     - clean (863 rules), 28 of 28

The rtl item passes because synthesis now keeps the RTL's state encodings. Yosys had recoded
the sequencer's pass state from three binary bits to five one-hot bits under the same name,
so the comparison paired bits of different meaning, and every register that the state reaches
failed with it. The routing rules pass because each port's pad pin and bond pad pin are now
one pin. The setup miss is the one the ECO's shift session left (see
``chip_floorplan_south``); the slew, capacitance, fanout and clock slew misses have not been
given to the ECO or the tree yet.

Project checks on the same database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-chip``
     - PASS: 8 chains shift with ``spi_cs_n`` low and high, 8,154 of 8,154 scan flops on a chain
   * - ``make four-state``
     - PASS: all control outputs known after reset, no state element unknown
   * - ``make clock-report``
     - PASS: ``clk_core`` insertion 2.985 ns latest (limit 3.5), top registers 2.558 ns mean;
       99.5% of flops gated (8,111 of 8,154)
   * - ``make flat-timing``
     - FAIL: setup +0.236 ns and hold +0.021 ns flat in every mode with the flow's extraction
       at nominal, but check_setup in shift finds ``u_core/u_sample_ready_sync/meta_q/D``
       unconstrained
   * - ``make power-windows``
     - FAIL: idle 5.7% (limit 15%), partial 64.0% (limit 40%), full 27.99 mW of standard cells

Flat timing with the flow's extraction reads setup 0.30 ns better than sign-off. Sign-off
scales the extracted capacitance by 1.12 at the slow corner, and the flow's finish stage reads
it at nominal. The two worst paths were not compared path by path.
