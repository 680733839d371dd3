# Mahlab-ACQ

Mahlab-ACQ is the snapshot GNSS acquisition chip of an energy-harvesting asset tag, in IHP
SG13G2 at 117.5 MHz. It captures one millisecond of 1-bit I/Q samples from an external front
end, correlates the snapshot against up to ten GPS L1 C/A or BeiDou B1I codes over eight
Doppler bins and 960 code phases on 16 correlation lanes, keeps the best magnitude of each
phase in ten map SRAMs, and then searches a time and position grid over the maps for the
coarse time. A host drives it over SPI. The chip has two levels: the hardened correlator
partition `mahlab_corr` and the top `mahlab_chip` with 13 SRAMs and a 64-site pad ring whose
northeast corner is kept free for a future RF front end.

![Routed chip](runs/chip_routed.png)

The routed chip of release 1.3 (commit `b5cea10`, run `release_1_3`), drawn by
`flow/corr/layout_picture.py` from its GDS without fill and seal ring: the partition is the
block on the south edge of the L, the SRAMs are the striped blocks, and the north-east
corner is kept empty.

## Targets

Every figure below comes from release 1.3: commit `b5cea10`, its layout built in one clone
with make and `SIGNOFF_RECORD=1 make signoff` run there, and `signoff run --release` on each
level (`runs/release_1_3.rst`, figures in `runs/signoff.csv`), except where the Run column
names another run. Release 1.3 was not built by one untouched `make signoff` from a clean
checkout: the record gives its steps.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Cycles a pass (full burst) | at most 536 | 519 | sign-off bench, `+test=workload` | `b5cea10` |
| Solve cycles a hypothesis | at most 1.05 | 1.022 (1,360 / 1,331) | sign-off bench, `+test=workload` | `b5cea10` |
| Full partial grid (10 sats, 8 bins, 960 phases) | 4,800 passes of at most 536 cycles (2.57 M) | 2,486,470 cycles (518 a pass) | `make full-grid` (`chip_signoff_antenna`) | `7e144a4` |
| Cells, both levels | about 32,000 | 39,814 logic cells without buffers and ties (15,105 partition, 24,709 top) | `release_1_3` | `b5cea10` |
| Setup at the slow corner, partition | met | +1.238 ns | `release_1_3` | `b5cea10` |
| Setup at the slow corner, chip | met | +0.245 ns (func and bist; release 1.2 +0.317, path and reason in the record); flat through the partition +0.245 ns at sign-off's Liberty and scaling | `release_1_3`, `make flat-timing` | `b5cea10` |
| Hold at the fast corner | met | partition +0.075 ns; chip +0.068 ns (func and bist), +0.064 ns (shift); flat +0.064 ns at sign-off's Liberty and scaling, +0.087 ns on the worst path into the partition | `release_1_3`, `make flat-timing` | `b5cea10` |
| Flow's last slack against sign-off | within 25 ps | 0.0 ps in every mode and corner with sign-off's cell Liberty (setup +0.2449, hold +0.0640 ns); the repairs' Liberty reads 0.208 ns less setup | `make chip-finish` (`reports/final_timing.rpt`), `release_1_3` | `b5cea10` |
| Clock insertion, flat from the clk pad | at most 3.5 ns | 3.058 ns latest | `make clock-report` | `b5cea10` |
| Flops behind clock gates | at least 92% | 99.6% (7,890 of 7,923 flops, both levels) | `make clock-report` | `b5cea10` |
| Global route overflow | none | 0 at both levels | `release_1_3` | `b5cea10` |
| Mutants caught | 85% and 70% | chip 100% and 95% (one survivor, reason in `tb/README.rst`) | sign-off mutants | `b5cea10` |
| Coverage, lines and branches | 90% | chip RTL 99.5% and 98.6%; partition 100% and 99.4% | sign-off coverage | `b5cea10` |
| Full-load power | reported | chip 37.91 mW with the partition's 22.74 mW (sign-off, typical corner); standard cells 26.65 mW | `release_1_3`, `make power-windows` | `b5cea10` |
| Idle power (capture only) | at most 15% of full load | 3.9% (1.04 of 26.65 mW) | `make power-windows` | `b5cea10` |
| Partial-load power (solver only) | at most 40% of full load | **38.4%** (10.25 of 26.65 mW) | `make power-windows` | `b5cea10` |
| Static IR drop | 0.5% partition, 1.1% top | partition 0.077%; top 0.554% (VSS), 0.501% (VDD) | `release_1_3` | `b5cea10` |
| Static IR drop through both levels at 1.25 times full load | at most 2% | 0.827% (VSS), 0.753% (VDD); at full load 0.662% and 0.603% | `make power-report` | `b5cea10` |
| Antenna, stricter deck (only a gate's own diode protects it) | ratio at most 200 | 0 markers | `make antenna-strict` | `b5cea10` |
| Slew, capacitance and fanout limits | met | met, 28 of 28 items | `release_1_3` | `b5cea10` |
| DRC and LVS | clean | partition clean; chip DRC clean (density on), LVS clean | `release_1_3` | `b5cea10` |
| Scan shift on the final netlists | every chain | 8 chains shift correctly (spi_cs_n low and high), 7,923 of 7,923 flops on a chain | `make scan-shift-corr scan-shift-chip` | `b5cea10` |
| Four-state reset | no control output unknown | every control output known | `make four-state` | `b5cea10` |
| Memory BIST on the final netlist | passing | passes, with the bench's other runs | sign-off gatesim | `b5cea10` |

## Release 1.3

**The chip is not signed off.** Release 1.3 is commit `b5cea10`. The partition gives
SIGNOFF PASS, with `--release` too. The chip gives SIGNOFF OPEN: every item passes but the
top-layer item, a fault of the command that stays open in a 'tool:' row, and under
`--release`, where nothing may be open, that item fails. Every project check passes, the
stricter antenna deck among them. New against release 1.2: the `STATUS` mend (`burst_valid`
in step with `state`, `capture_reset_held` kept through a soft reset) with its bench tests,
the partial-load power change, the partition's views at sign-off's extraction, the ECO
sessions reading their global routes back, and two ECO mends found on this release's first
layout (hold after sizing, a clock gate loaded by copies of its leaf buffer). Chip setup
(+0.245 against +0.317 ns), chip hold (+0.068 and +0.064 against +0.071 ns), control mutants
(95% against 100%) and the top's IR drop (+0.001 points) are below release 1.2's; the record
names each path and its reason. The record is `runs/release_1_3.rst`.

Closed by now: the partial-load power budget on the routed chip (the solver,
map read path and clock network change, `runs/chip_power_rtl.rst`,
`runs/chip_power_round2.rst`, `runs/chip_clock_tree_plan.rst`), the antenna ratios at SRAM
inputs and at standard-cell gates, the timing exception table, `scan_en` timed in shift, the
output pads' drive for 10 pF, the hand-off views, the power and IR reports and the
integration notes. Open: the items in the list at the end of this file.

## Build and test

The test command is `make ci` (`.ci/run` installs pytest and calls it). It runs the model's
unit tests, `signoff run signoff/mahlab_chip.toml --only lock,design,bench,coverage,mutants`,
the partition flow through placement with `signoff run --early` on it, the chip flow through
placement (against the partition's placed views) with the floorplan check and its self-test,
and `signoff run --early` on the placed chip. It took about 12 minutes on a clean checkout.

`make signoff` builds both levels to GDS from a clean checkout, runs the whole sign-off of
each, and then the netlist checks, the routing-layer check, the stricter antenna deck, flat
timing, the clock report, the power windows, the power report and the hand-off views. On a
clean checkout of commit `bd786a5` (release 1.0) with an empty HOME and the default threads
it ran in 3 hours 26 minutes, with the project checks also started by their make rules in
the same clone while the chip's sign-off ran (`runs/release_1_0.rst`). For release 1.2,
on a clean checkout of `2cae9bc`, it took 3 hours 47 minutes: the partition to GDS and
views 19 minutes, the chip to GDS 119 minutes, the chip's sign-off 73 minutes with both
`--release` runs beside it (`runs/release_1_2.rst`). Release 1.3 was built in steps in one clone (`runs/release_1_3.rst`):
its `make signoff` at `b5cea10`, with the layout up to date, took 45 minutes, the chip's
sign-off 34 of them.

| Command | What it does |
|---|---|
| `make vectors` | regenerates the model's test vectors in `tests/cases/` |
| `make model-test` | unit tests of the reference model |
| `make full-grid` | the full partial grid on the RTL in Verilator |
| `make synth-corr`, `make synth-chip` | synthesis of each level |
| `make corr-place` | partition floorplan, grid, placement with the scan chains stitched |
| `make corr-finish`, `make corr-views` | partition clock tree, routing, fill and GDS, its extraction with copies at sign-off's scaling, and its views for the top, one corner a session, with sign-off's cell Liberty and the partition's derates in their input checks, checked corner against corner |
| `make chip-place` | chip floorplan, pad ring, grid, placement with the top's scan chains, and a global route |
| `make chip-check` | floorplan and scan-chain targets on the placed chip |
| `make chip-cts`, `make chip-route` | chip clock tree, routing with repair at global route and antenna repair |
| `make chip-eco` | timing, slew and capacitance repair of the routed chip, one sign-off mode a session, routed incrementally, with diodes at SRAM inputs near the antenna limit |
| `make chip-eco-sizing` | a larger drive for any cell over its capacitance limit on sign-off's extraction, with a delay cell ahead of any endpoint that the faster cell takes below the ECO's hold margin at the fast corner, routed incrementally, then antenna diodes on every net within 5% of the limit |
| `make chip-finish` | fill, final database, netlists and extraction (nominal, with its slow and fast copies at sign-off's scaling), and the final layout's timing in each sign-off mode with the kit's and with sign-off's standard-cell Liberty (`reports/final_timing.rpt`) |
| `make chip-gds` | chip GDS with the partition's layout, the seal ring and density fill |
| `make scan-shift-corr`, `make scan-shift-chip`, `make four-state` | scan shift and four-state reset simulations of the final netlists |
| `make route-layers` | signal wires, vias and port pins of both routed levels against the top routing layer |
| `make antenna-strict` | the kit's antenna deck on the chip's GDS with only a gate's own diode as protection (about 35 minutes) |
| `make flat-timing`, `make clock-report`, `make power-windows` | flat timing of both levels in every mode at both corners with sign-off's cell Liberty and the finish stages' extraction copies at sign-off's scaling, compared pin by pin at the boundary with the chip on the partition's views; clock insertion and gating; power of the workload's windows |
| `make power-report` | power of the workload's windows by unit, and static IR drop of both rails at both levels at full load and 1.25 times full load |
| `make exception-table` | every timing exception of the chip's SDC in each mode with the endpoints that it covers |
| `make handoff` | GDS, netlists, LEF, Liberty, SPEF and SDC of both levels from the final databases, in `build/handoff/` with a manifest |
| `make signoff` | all of the above and both sign-off runs (`SIGNOFF_RECORD=1` records their figures in `runs/signoff.csv`), with the worst setup path at the slow corner and hold path at the fast corner of each level and mode from sign-off's own reports (`scripts/worst_paths.py`, in `build/signoff/worst_paths.tsv`) |

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and
is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mahlab_pkg.sv` holds LANES and the register map |
| `tb/` | the self-checking chip testbench and its SRAM models |
| `model/` | the bit-exact Python reference model |
| `tests/` | model unit tests, tests of the register map check, the stricter antenna deck, the routing-layer check, the final timing table, the partition views' corner check, the worst-path table of the sign-off reports and the scripts' Tcl calls, generated vector cases, the full-grid driver |
| `constraints/` | SDC of each level, switching on the sign-off mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface (with the register map), integration notes and design review |
| `runs/` | run records, the runs table and layout pictures |

## Open items

Each failing sign-off item has its row in `signoff/pending`.

- The sign-off command's top-layer check counts the chip's ports as signal nets above Metal5,
  because their pins sit on the bond pads' TopMetal2, where a pad's pin has to be. It stays
  open as a fault of the command (retried with signoff 1.6d: same fault), and fails under
  `--release`. `make route-layers` stands in for it: it reads both levels' routed DEFs and
  finds every signal wire and via on Metal1 to Metal5, and each of the 30 port pins above
  Metal5 on a bond pad of its own net. Its tests in `tests/` show it failing on a wire and a
  via above the top layer, on a port away from its bond pad and on a via that it cannot read.
- The flow's repairs read the kit's cell Liberty (revision 0.1.4), sign-off the flow
  platform's (revision 0.1.3). The finish stage times the final layout with both
  (`reports/final_timing.rpt`): with sign-off's file it gives sign-off's figures to 0.1 ps,
  with the kit's it reads 0.208 ns less setup (+0.0374 against +0.2449 ns) and 0.008 to
  0.027 ns less hold at the fast corner. The ECO therefore repairs with that pessimism, and
  with setup margins of 0.1 and 0.2 ns on wire estimates. A trial layout with sign-off's
  file in every stage missed setup by 6 ps and hold in shift at the slow corner by 54 ps, so
  the repairs keep the kit's file for now (`runs/chip_flow_liberty.rst`).
- The ECO's hold margin is 0.06 ns on the kit's Liberty. Shift hold is repaired in the
  ECO's shift session, before its last three func sessions, whose changes leave the worst
  shift endpoint (`u_regfile/cfg_phase[168]`, a scan hop) at +0.037 ns on that Liberty; sign-off
  reads +0.064 ns there, against +0.071 ns in release 1.2 (`runs/release_1_3.rst`).
- Partial-load power is 38.4% of full load on release 1.3 (10.25 of 26.65 mW), inside the
  40% limit and above the specification's 36% aim: the clock network (3.22 mW) and the
  solver (4.61 mW) are over their shares of the 36% budget (2.70 and 4.40 mW). The first
  recovery (`10bf02a`, `runs/chip_power_recovery.rst`) is in this release; the half select
  in the wrappers and the north sum drawn into its channel were measured and left out, and
  the next attempts would start from the hold buffers at the SRAM inputs that routing adds.
- The ECO's repair reads the nets that it touches on estimates (Steiner trees in
  `repair_design`, global routes in `repair_timing`), which were about 0.1 ns kinder than the
  extraction that follows, so its last two sessions repair with margins of 0.1 and 0.2 ns.
- The output pads face the board's 10 pF, above their own Liberty limits (0.66 pF at 4 mA,
  2.1 pF at 16 mA). `scan_out` and `spi_miso` use 16 mA pads (edges of about 3.7 ns at the
  slow corner); `fe_en` and `irq` keep 4 mA pads (14 ns edges, 9 ns delay, bounded at 20 ns).
  The chip configuration lists them as board loads (doc/integration.rst).
- The cell count is about 24% over the planned 32,000, mostly the solver's ten phase trackers
  and the register file, with LANES already at its smallest legal value.
- The chip configuration adds timing entries that the locked limits lack (uncertainty of the
  sample and SPI clocks, budgets of the scan ports, board loads of the outputs other than
  `spi_miso`, shift-mode budgets of the front-end and SPI pins).
- Not run: ATPG and capture patterns for the scan chains.
