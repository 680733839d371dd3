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

The routed chip of release 1.2 (commit `2cae9bc`, run `release_1_2`; the same picture as
release 1.1's), drawn by `flow/corr/layout_picture.py` from its GDS without fill and seal
ring: the partition is the block on the south edge of the L, the SRAMs are the striped
blocks, and the north-east corner is kept empty.

## Targets

Every figure below comes from release 1.2: `SIGNOFF_RECORD=1 make signoff` on an untouched
clean checkout of commit `2cae9bc` with an empty HOME, and `signoff run --release` on each
level (`runs/release_1_2.rst`, figures in `runs/signoff.csv`), except where the Run column
names another run.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Cycles a pass (full burst) | at most 536 | 519 | sign-off bench, `+test=workload` | `2cae9bc` |
| Solve cycles a hypothesis | at most 1.05 | 1.022 (1,360 / 1,331) | sign-off bench, `+test=workload` | `2cae9bc` |
| Full partial grid (10 sats, 8 bins, 960 phases) | 4,800 passes of at most 536 cycles (2.57 M) | 2,486,470 cycles (518 a pass) | `make full-grid` (`chip_signoff_antenna`) | `7e144a4` |
| Cells, both levels | about 32,000 | 40,062 logic cells without buffers and ties (15,105 partition, 24,957 top) | `release_1_2` | `2cae9bc` |
| Setup at the slow corner, partition | met | +1.238 ns | `release_1_2` | `2cae9bc` |
| Setup at the slow corner, chip | met | +0.317 ns (every mode); flat through the partition +0.317 ns at sign-off's Liberty and scaling | `release_1_2`, `make flat-timing` (`flat_timing_signoff_extraction`) | `2cae9bc`, flat `d464fca` |
| Hold at the fast corner | met | partition +0.075 ns; chip +0.071 ns (func, shift and bist), +0.054 ns on the partition's new views; flat +0.060 ns at sign-off's Liberty and scaling | `release_1_2`, `signoff run --only timing` and `make flat-timing` (`flat_timing_signoff_extraction`) | `2cae9bc`, views `27c7bf6`, flat `d464fca` |
| Flow's last slack against sign-off | within 25 ps | 0.0 ps in every mode and corner with sign-off's cell Liberty (setup +0.3167, hold +0.0707 ns); the repairs' Liberty reads 0.119 ns less setup | `make chip-finish` (`reports/final_timing.rpt`), `release_1_2` | `2cae9bc` |
| Clock insertion, flat from the clk pad | at most 3.5 ns | 3.047 ns latest | `make clock-report` | `2cae9bc` |
| Flops behind clock gates | at least 92% | 99.6% (7,890 of 7,923 flops, both levels) | `make clock-report` | `2cae9bc` |
| Global route overflow | none | 0 at both levels | `release_1_2` | `2cae9bc` |
| Mutants caught | 85% and 70% | chip 96.7% and 100% (one survivor, reason in `tb/README.rst`) | sign-off mutants | `2cae9bc` |
| Coverage, lines and branches | 90% | chip RTL 99.4% and 98.6%; partition 100% and 99.4% | sign-off coverage | `2cae9bc` |
| Full-load power | reported | chip 38.19 mW with the partition's 22.74 mW (sign-off, typical corner); standard cells 26.54 mW | `release_1_2`, `make power-windows` | `2cae9bc` |
| Idle power (capture only) | at most 15% of full load | 3.9% (1.04 of 26.54 mW) | `make power-windows` | `2cae9bc` |
| Partial-load power (solver only) | at most 40% of full load | **39.2%** (10.40 of 26.54 mW) | `make power-windows` | `2cae9bc` |
| Static IR drop | 0.5% partition, 1.1% top | partition 0.077%; top 0.553% (VSS), 0.500% (VDD) | `release_1_2` | `2cae9bc` |
| Static IR drop through both levels at 1.25 times full load | at most 2% | 0.826% (VSS), 0.752% (VDD); at full load 0.661% and 0.602% | `make power-report` | `2cae9bc` |
| Antenna, stricter deck (only a gate's own diode protects it) | ratio at most 200 | 0 markers | `make antenna-strict` | `2cae9bc` |
| Slew, capacitance and fanout limits | met | met, 28 of 28 items | `release_1_2` | `2cae9bc` |
| DRC and LVS | clean | partition clean; chip DRC clean (density on), LVS clean | `release_1_2` | `2cae9bc` |
| Scan shift on the final netlists | every chain | 8 chains shift correctly (spi_cs_n low and high), 7,923 of 7,923 flops on a chain | `make scan-shift-corr scan-shift-chip` | `2cae9bc` |
| Four-state reset | no control output unknown | every control output known | `make four-state` | `2cae9bc` |
| Memory BIST on the final netlist | passing | passes, with the bench's other runs | sign-off gatesim | `2cae9bc` |

## Release 1.2

**The chip is not signed off.** Release 1.2 is commit `2cae9bc`, built by `make signoff`
from an untouched clean checkout in 3 hours 47 minutes. The partition gives SIGNOFF PASS,
with `--release` too. The chip gives SIGNOFF OPEN: every item passes but the top-layer
item, a fault of the command that stays open in a 'tool:' row, and under `--release`, where
nothing may be open, that item fails. Every project check passes, the stricter antenna deck
among them. The layout and every sign-off figure are release 1.1's (`0ec2eb2`,
`runs/release_1_1.rst`); new is the finish stage's timing of the final layout in each
sign-off mode, which with sign-off's cell Liberty gives sign-off's slack to 0.1 ps. The
record is `runs/release_1_2.rst`.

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
`--release` runs beside it (`runs/release_1_2.rst`).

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
  with the kit's it reads 0.119 ns less setup (+0.1975 against +0.3167 ns) and 0.011 to
  0.014 ns less hold at the fast corner. The ECO therefore repairs with that pessimism, and
  with setup margins of 0.1 and 0.2 ns on wire estimates. A trial layout with sign-off's
  file in every stage missed setup by 6 ps and hold in shift at the slow corner by 54 ps, so
  the repairs keep the kit's file for now (`runs/chip_flow_liberty.rst`).
- The ECO's hold margin is 0.06 ns, since at 0.03 ns release 1.0 kept +0.036 ns at
  sign-off in shift. Flat timing at sign-off's Liberty and scaling reads hold +0.060 ns,
  on a path into the partition. Release 1.2's chip was repaired against partition views
  that read 20 to 66 ps more hold slack at the partition's inputs; on the new views its
  sign-off reads +0.054 ns. The chip's hold repair sees the new views only once the chip
  is built again (`runs/flat_timing_signoff_extraction.rst`).
- Since every ECO session reads its global routes back, which release 1.2 did not yet do,
  the ECO on release 1.2's routed database ends at +0.049 ns hold at the fast corner in func
  and shift (+0.060 and +0.057 ns before) on the repairs' Liberty and +0.198 ns setup
  (+0.191 ns before), with no session stopping (`runs/chip_eco_global_routes.rst`). Its
  final timing with sign-off's Liberty reads setup +0.3254 and hold +0.0707 ns. Sign-off
  has not been run on that layout.
- Partial-load power meets its 40% with 0.22 mW to spare (39.2%) on release 1.2, against the
  specification's 36% aim. A first recovery (the read followers held still and the collar
  gates, `10bf02a`) takes the tree stage from 37.1% to 35.8% of full load, about 0.37 mW,
  short of the 0.8 mW that 36% needs. Routed with release 1.2's flow it gives 37.5% (9.95 of
  26.54 mW), with sign-off timing at setup +0.259 and hold +0.068 ns on paths outside the
  change; it is not in a release yet (`runs/chip_power_recovery.rst`). The half select in the wrappers and the
  north sum drawn into its channel were measured and left out, and the next attempts start
  from the hold buffers at the SRAM inputs that routing adds.
- The ECO's repair reads the nets that it touches on estimates (Steiner trees in
  `repair_design`, global routes in `repair_timing`), which were about 0.1 ns kinder than the
  extraction that follows, so its last two sessions repair with margins of 0.1 and 0.2 ns.
- The output pads face the board's 10 pF, above their own Liberty limits (0.66 pF at 4 mA,
  2.1 pF at 16 mA). `scan_out` and `spi_miso` use 16 mA pads (edges of about 3.7 ns at the
  slow corner); `fe_en` and `irq` keep 4 mA pads (14 ns edges, 9 ns delay, bounded at 20 ns).
  The chip configuration lists them as board loads (doc/integration.rst).
- The cell count is about 23% over the planned 32,000, mostly the solver's ten phase trackers
  and the register file, with LANES already at its smallest legal value.
- The chip configuration adds timing entries that the locked limits lack (uncertainty of the
  sample and SPI clocks, budgets of the scan ports, board loads of the outputs other than
  `spi_miso`, shift-mode budgets of the front-end and SPI pins).
- Not run: ATPG and capture patterns for the scan chains.
