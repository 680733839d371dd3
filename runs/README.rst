Runs
====

Each run that decided something has a record beside this table. Figures at placement
use estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - corr_first_placement (24 lanes)
     - mahlab_corr
     - placement
     - +1.105
     - 0
     - not run
     - not run
     - not run
     - 853 x 854 um
   * - corr_first_placement (16 lanes)
     - mahlab_corr
     - placement
     - +1.838
     - 0
     - +0.086
     - not run
     - not run
     - 752.6 x 756.0 um, 63%
   * - chip_first_placement (scan_en free)
     - mahlab_chip
     - global route
     - -7.01
     - -5,057
     - -0.425
     - 2
     - not run
     - 3.50 x 2.65 mm
   * - chip_first_placement (scan_en held)
     - mahlab_chip
     - global route
     - -0.275 (+0.408 after global route)
     - -8.41
     - -0.424
     - 0
     - not run
     - 3.50 x 2.65 mm, 51.0% over the L
   * - corr_route
     - mahlab_corr
     - GDS
     - +0.359 (extracted; sign-off func +1.258)
     - 0
     - +0.047
     - 0
     - 0 (router and sign-off DRC)
     - 752.6 x 756.0 um, 69%
   * - chip placement, clk pad level with the partition
     - mahlab_chip
     - global route
     - -1.837 (-0.829 after global route)
     - -302.8
     - -0.424
     - 0
     - not run
     - 3.50 x 2.65 mm, 50.9% over the L
   * - same, with setup repair at placement
     - mahlab_chip
     - global route
     - -0.436 (-0.734 after global route)
     - -69.6
     - -0.424
     - 0
     - not run
     - 3.50 x 2.65 mm
   * - chip_solver_fanout (control copies in each slot)
     - mahlab_chip
     - global route
     - +0.003 (+0.603 after global route)
     - 0
     - -0.424
     - 0
     - not run
     - 3.50 x 2.65 mm, 51.0% over the L
   * - corr_signoff_scan (chains stitched)
     - mahlab_corr
     - GDS, SIGNOFF PASS
     - +1.238 (sign-off func, slow)
     - 0
     - +0.075
     - 0
     - 0
     - 752.6 x 756.0 um, 69%
   * - chip_scan_placement (chains stitched, scan_en free)
     - mahlab_chip
     - global route
     - +0.015 (+0.503 after global route)
     - 0
     - -0.535
     - 0
     - not run
     - 3.50 x 2.65 mm, 51.1% over the L
   * - chip_route (own trunk, matched wire estimates)
     - mahlab_chip
     - routed, extracted
     - -0.863 (flow's extraction)
     - -11.755
     - -0.058
     - 0
     - 0 router markers
     - 3.50 x 2.65 mm
   * - chip_signoff_first
     - mahlab_chip
     - GDS, SIGNOFF FAIL (listed in signoff/pending)
     - -1.476 (sign-off func, slow)
     - -31.36
     - -0.470 (shift)
     - 0
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm, 51.1% over the L
   * - chip_floorplan_south (partition on the south edge, ECO stage)
     - mahlab_chip
     - routed, ECO, extracted
     - -0.222 (ECO's extraction, scaled as sign-off); -0.050 at global route
     - -3.479
     - +0.030 (every mode)
     - 0
     - 0 router markers
     - 3.50 x 2.65 mm, 51.1% over the L
   * - chip_signoff_south
     - mahlab_chip
     - GDS, SIGNOFF OPEN (listed in signoff/pending)
     - -0.060 (sign-off func, slow)
     - -0.18
     - +0.059
     - 0
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm, 51.1% over the L
   * - chip_signoff_eco (final ECO sessions)
     - mahlab_chip
     - GDS, SIGNOFF OPEN on top_layer only (listed in signoff/pending)
     - +0.194 (sign-off func, slow)
     - 0
     - +0.051
     - 0
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm, 51.1% over the L
   * - chip_clock_tree_plan (tree stage only, planned tree)
     - mahlab_chip
     - clock tree, placement estimates
     - +0.117
     - 0
     - +0.050
     - not run
     - not run
     - 3.50 x 2.65 mm
   * - chip_clock_tree_plan (tree stage only, changed solver RTL, commit 5d8019d)
     - mahlab_chip
     - clock tree, placement estimates, partial / full 41.6%
     - +0.109
     - 0
     - +0.014
     - not run
     - not run
     - 3.50 x 2.65 mm
   * - signoff_clean_checkout (make signoff, commit 8e34734)
     - both
     - GDS, partition SIGNOFF PASS, chip SIGNOFF OPEN on top_layer only
     - +1.238 partition, +0.194 chip (sign-off func, slow)
     - 0
     - +0.075 partition, +0.051 chip
     - 0
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm, 51.1% over the L
   * - chip_power_rtl (solver change, commit c764ab3)
     - mahlab_chip
     - synthesis, power windows 31.0% partial / full (39.5% before)
     - +1.98 into the solver tracks (slow, ideal clocks, no wires); reset nets unbuffered
     - not run
     - not run
     - not run
     - not run
     - 4,908 flops at the top (5,139 before)
   * - chip_power_round2 (solver power at the tree stage, commit aff0d6f)
     - mahlab_chip
     - clock tree, placement estimates, power windows 37.9% partial / full (42.3% before)
     - +0.134
     - 0
     - +0.016
     - not run
     - not run
     - 3.50 x 2.65 mm
   * - chip_power_round2 (both second rounds together, commit 9f0d1ba)
     - mahlab_chip
     - clock tree, placement estimates, power windows 37.1% partial / full
     - +0.128
     - 0
     - +0.013
     - not run
     - not run
     - 3.50 x 2.65 mm
   * - chip_exceptions (placed chip, commit d4be4a7)
     - mahlab_chip
     - placement, exception table and early sign-off; excepted endpoints 18,323 to 7,709
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 3.50 x 2.65 mm
   * - chip_signoff_antenna (commit 7e144a4)
     - both
     - GDS, partition every item passed, chip every item but top_layer; stricter antenna deck 0 markers
     - +1.238 partition, +0.282 chip (sign-off, slow)
     - 0
     - +0.075 partition, +0.032 chip (shift, fast)
     - 0
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm, 51.1% over the L
   * - release_1_0 (commit bd786a5, clean checkout, make signoff and --release)
     - both
     - GDS; partition SIGNOFF PASS (also --release); chip SIGNOFF FAIL on electrical (test_mode net slew) with top_layer open; power windows 39.1% partial / full with the mended scripts; stricter antenna deck 4 polygons at 200.2 and 200.4
     - +1.238 partition, +0.253 chip (sign-off, slow)
     - 0
     - +0.075 partition, +0.036 chip (shift, fast)
     - 0 (global route)
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm
   * - chip_flow_liberty (trial branch with sign-off's standard-cell Liberty in the flow, not in the main line)
     - both
     - GDS for the chip's ECO and finish; sign-off slack and electrical groups only on the chip
     - +0.856 partition, -0.006 chip (sign-off, slow)
     - -0.006 chip
     - +0.054 partition, -0.054 chip (shift, slow)
     - 0
     - not run
     - 3.50 x 2.65 mm
   * - release_1_1 (commit 0ec2eb2; make signoff continued in the clone of ceb39dc, partition and chip routing kept by make; --release on each level)
     - both
     - GDS; partition SIGNOFF PASS (also --release); chip SIGNOFF OPEN on top_layer alone; every project check passing, stricter antenna deck 0 markers; power windows 39.2% partial / full
     - +1.238 partition, +0.317 chip (sign-off, slow)
     - 0
     - +0.075 partition, +0.071 chip (every mode, fast)
     - 0 (global route)
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm
   * - release_1_2 (commit 2cae9bc; make signoff from an untouched clean checkout; --release on each level)
     - both
     - GDS; partition SIGNOFF PASS (also --release); chip SIGNOFF OPEN on top_layer alone; every project check passing; the layout and figures of release_1_1; the finish stage's final timing with sign-off's cell Liberty equal to sign-off's
     - +1.238 partition, +0.317 chip (sign-off, slow)
     - 0
     - +0.075 partition, +0.071 chip (every mode, fast)
     - 0 (global route)
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm
   * - flat_timing_signoff_extraction (release 1.2's layout; the partition's finish stage and views remade, flat timing at sign-off's Liberty and scaling)
     - both
     - flat timing PASS; chip sign-off timing groups only, on the new partition views (8 passed)
     - +0.317 chip, flat and sign-off (slow)
     - 0
     - +0.060 flat, +0.054 chip sign-off on the new views (fast)
     - not run
     - not run
     - 3.50 x 2.65 mm (release 1.2's)
   * - chip_eco_global_routes (ECO sessions read their global routes back; make chip-eco and chip-finish on release 1.2's routed database)
     - mahlab_chip
     - final database and final timing; no ECO session stopped
     - +0.198 chip (flow ECO, func, slow)
     - 0
     - +0.049 chip (func and shift, fast)
     - 0 (global route)
     - 0 router violations
     - 3.50 x 2.65 mm
   * - chip_power_recovery (partial-load power, first attempt, commit 10bf02a)
     - mahlab_chip
     - clock tree, placement estimates, power windows 35.8% partial / full (37.1% for release 1.2's RTL on the same views)
     - +0.135
     - 0
     - +0.023
     - not run
     - not run
     - 3.50 x 2.65 mm
   * - chip_power_recovery (kept RTL routed with release 1.2's flow and views, commit 10bf02a)
     - mahlab_chip
     - final database, power windows 37.5% partial / full (39.2% release 1.2); sign-off timing groups only (8 passed)
     - +0.259 (sign-off, slow)
     - 0
     - +0.068 (sign-off, fast)
     - 0 (global route)
     - not run
     - 3.50 x 2.65 mm
   * - release_1_3, first layout (commit 65d79fc; make chip-finish; not released)
     - mahlab_chip
     - final database; finish stage's final timing and the clock report read two ECO faults, mended in 57aaec7 and b5cea10 (see release_1_3.rst)
     - +0.245 (finish stage, sign-off's Liberty, slow)
     - 0
     - -0.025 (finish stage, sign-off's Liberty, fast; sizing took a scan hop's hold)
     - 0 (global route)
     - 0 router violations
     - 3.50 x 2.65 mm
   * - release_1_3 (commit b5cea10; layout in steps in one clone, make signoff there; --release on each level)
     - both
     - GDS; partition SIGNOFF PASS (also --release); chip SIGNOFF OPEN on top_layer alone; every project check passing; partial / full 38.4%
     - +1.238 partition, +0.245 chip (sign-off, slow)
     - 0
     - +0.075 partition, +0.068 chip (func, bist), +0.064 (shift) (fast)
     - 0 (global route)
     - 0 (sign-off DRC with density)
     - 3.50 x 2.65 mm
