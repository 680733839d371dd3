Chip: partial-load power
========================

The specification allows the partial-load window (solver only, correlation array stopped) at
most 40% of the full-load window's standard-cell power. ``make power-windows`` on the routed
chip of ``chip_signoff_first`` gave 68.1% (19.09 of 28.03 mW). We split the partial window's
power by register group with the same activity and annotation as ``tb/power``, giving each
group its share of the clock tree above it.

.. list-table:: Partial window on the routed chip, by unit (clock tree shared out)
   :header-rows: 1

   * - Unit
     - Flops
     - Power (mW)
   * - ``u_solver``
     - 2,081
     - 12.44
   * - ``u_maps`` (read registers, request select)
     - 350
     - 4.21
   * - ``u_sequencer``
     - 259
     - 0.84
   * - SRAM clock pins, map readback mux, ``u_map_update`` and the rest
     -
     - 1.59

The window is one 11 x 11 x 11 grid with all ten satellites, 1,361 cycles. In it 760 flops
are clocked every cycle and the 320 map read-register flops every other cycle. The largest
single cost is the top's clock tree: 413 tree buffers toggle, nearly all ``sg13g2_buf_8``,
for about 1,080 clocked flops (2.6 sinks a buffer), 6.46 mW.

The same workload on the synthesized chip netlist, with ideal clocks and no wires, gives 39.6%
(9.76 of 24.66 mW). Layout adds 9.3 mW to the partial window and only 3.4 mW to the full one,
because the full window's activity lies inside the partition, which is routed and extracted in
both cases, while the solver is at the top. Of the 9.3 mW, 6.5 mW is the clock tree and 2.2 mW
wires and repair buffers.

An RTL change of the solver was tried on a branch: the arms' transport registers removed (the
half select feeds the adder trees from the read registers), the phase kept relative to the
window so that the phase register is itself the map request, the row bases' inputs held at
zero between loads, and the two 32-bit cycle counters split. Ports, registers and cycle counts
stay, and the bench passes (solve cycles 1,362, hypotheses 1,331, pass cycles 519).

.. list-table:: Workload windows, standard cells
   :header-rows: 1

   * - Netlist
     - Full (mW)
     - Partial (mW)
     - Partial / full
   * - Routed chip, frozen RTL (``chip_signoff_first``)
     - 28.03
     - 19.09
     - 68.1%
   * - Synthesized, frozen RTL
     - 24.66
     - 9.76
     - 39.6%
   * - Synthesized, changed RTL
     - 24.66
     - 6.90
     - 28.0%
   * - Changed RTL after the clock tree, placement wires
     - 26.11
     - 10.51
     - 40.2%

The change was not taken. Its placement on the former floorplan missed setup by 1.17 ns
(-2.45 ns after the tree), on paths into ``base_j_q`` where the row bases' new input gating
lengthens the phase track's adder path and repair then strung chains of ``buf_1`` on it. Routed,
its ratio would be about 50%, still over the limit. The clock tree is the larger lever: its
leaves are ``buf_8`` for groups of one to eight flops, and leaves of ``buf_2`` or ``buf_4``, or no
buffer below a gate with eight sinks or fewer, should save about 3 mW in the partial window at
some cost in insertion (3.5 ns limit) and edge rate. Both changes together are needed to reach
40%, and neither is in this layout.

Not measured: the changed RTL routed and extracted, and the unchanged RTL after the tree
without wires (the equal-terms baseline of the last table row).
