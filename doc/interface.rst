Mahlab-ACQ interface
====================

Mahlab-ACQ is driven by a host over SPI and fed by an external front end
that forwards 1-bit I/Q samples with their own clock. This document gives
everything that can be seen at the chip's pins and registers, and the ports
of the hardened correlator partition. The numbers and rules here are the ones
that verification uses.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     - clk_core
     - Core clock, 117.5 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low, asserted asynchronously
   * - ``fe_clk``
     - in
     - clk_sample
     - Sample clock forwarded by the front end, 16.368 MHz
   * - ``fe_i``, ``fe_q``
     - in
     - clk_sample
     - 1-bit I and Q samples, captured on the rising edge of ``fe_clk``
   * - ``fe_en[0]``
     - out
     - quasi-static
     - Front-end power enable, equal to ``FE_CONTROL.power``
   * - ``fe_en[1]``
     - out
     - quasi-static
     - Sample enable, high while a burst is being packed (see Capture)
   * - ``spi_sclk``
     - in
     - clk_spi
     - SPI clock, mode 0, at most 20 MHz
   * - ``spi_cs_n``
     - in
     - clk_spi
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - clk_spi
     - SPI data in, sampled on the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - out
     - clk_spi
     - SPI data out, launched on the rising edge of ``spi_sclk``
   * - ``irq``
     - out
     - quasi-static
     - Interrupt, active high, ``|(IRQ_STATUS & IRQ_ENABLE)``
   * - ``scan_en``
     - in
     - static
     - Scan shift enable (0 in functional use)
   * - ``test_mode``
     - in
     - static
     - Test mode (0 in functional use)
   * - ``scan_in[7:0]``
     - in
     - clk_core
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - clk_core
     - Scan chain outputs

``fe_en`` and ``irq`` are levels that change at most once per operation, so
they are timed only by a 20 ns maximum delay from their register.

Sample values
-------------

A sample bit of 0 stands for +1 and a bit of 1 for -1. The same convention
holds for code chips, so an exclusive OR of two bits is their product.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it resets
   * - Chip reset
     - ``rst_n`` low
     - Everything. Asserted asynchronously, released through a synchronizer in
       each clock domain. The SPI port ignores every frame that is in progress
       while the reset is asserted, up to the next rising edge of ``spi_cs_n``.
       The SRAMs are not cleared, and their content is undefined after a chip
       reset.
   * - Core soft reset
     - ``RESET.soft`` = 1
     - The sequencer, capture writer, correlator, map update, solver, BIST
       controller and SRAM wrappers, held for as long as the bit is 1 and
       released two core cycles after it returns to 0. The register file, the
       SPI port and the sample domain are not reset. A running operation
       stops, the state returns to idle and ``IRQ_STATUS.aborted`` is set.
       While idle, it sets no flag. An operation that finishes in the cycle
       the bit is written sets its done bit or ``aborted``, never both.
       The results, counters and BIST results (0x10 to 0x18, ``BIST_STATUS``,
       ``BIST_FAIL`` and ``STATUS.solve_accepted``) read 0 from then on.
       The SRAMs keep their content, which an aborted operation may have left
       partly written, ``STATUS.burst_valid`` is kept, and
       ``STATUS.capture_reset_held`` goes on following the sample domain.
       After a soft reset that stops a capture, ``fe_en[1]`` falls within
       four ``fe_clk`` periods, and ``fe_clk`` must run that long before the
       next capture starts.
   * - Capture reset
     - ``RESET.capture`` = 1
     - The sample domain (packer), held for as long as the bit is 1. A capture
       in progress ends as aborted: ``STATUS.burst_valid`` is cleared,
       ``IRQ_STATUS.aborted`` is set, and the operations that the same
       ``COMMAND`` write asked for after the capture do not run. A capture
       started while the bit is held ends as aborted at once. The core writer
       takes no word from the moment the bit is written until two core cycles
       after the synchronized release has been seen, and then reloads its copy
       of the packer's toggle. The release needs ``fe_clk`` to run.

No port accepts a transfer while the logic behind it is in reset. Commands
written while the core soft reset is held are refused. The least time from the
rising edge of ``rst_n`` to the first falling edge of ``spi_cs_n`` is 100 ns,
with ``clk`` running at 117.5 MHz. The chip reset reaches the SPI port through
the core's synchronizer (two ``clk`` edges) and is released there within 20 ns
more, well before the first ``spi_sclk`` edge of the frame.

In ``test_mode`` every asynchronous reset is driven directly from ``rst_n``,
bypassing the synchronizers, the ``RESET`` bits and ``spi_cs_n``, and the
sample and SPI domains are clocked from ``clk``.

SPI frame
---------

SPI mode 0: ``spi_sclk`` idles low, the chip samples ``spi_mosi`` on rising
edges and launches ``spi_miso`` on rising edges, so the host samples each
``spi_miso`` bit one clock after it was launched. Every frame is 56 bits, most
significant bit first, while ``spi_cs_n`` is low.

.. list-table::
   :header-rows: 1

   * - Bits (rising edges)
     - ``spi_mosi``
     - ``spi_miso``
   * - 0 to 7
     - Command (see below)
     - 0
   * - 8 to 15
     - Register address
     - 0
   * - 16 to 23
     - Turnaround, ignored
     - 0
   * - 24 to 55
     - Write data, bit 31 first
     - Read data, bit 31 first (launched on edges 23 to 54)

.. list-table::
   :header-rows: 1

   * - Code
     - Command
   * - 0x02
     - write
   * - 0x03
     - read

A frame starts at its first rising edge of ``spi_sclk`` after ``spi_cs_n``
falls. A frame with any other command, or one that ends before its request
edge, makes no request. Bits after the 56th are ignored. ``spi_miso`` is 0
whenever no read data is being shifted out.

A read request leaves the SPI domain on edge 15 (the last address bit), and
the read data is loaded on edge 23, so the core has eight SPI clocks (400 ns
at 20 MHz) to answer. The host makes at most one request while ``clk`` is
stopped. A read then returns all ones, and the request is carried out once
``clk`` runs again. A read that has side effects (``MAP_DATA``) takes effect
once edge 15 has been seen, even if the frame is cut short later. A write
request leaves on edge 55. Each frame makes at most one request.

``spi_cs_n`` may rise as soon as 25 ns after the last falling edge of
``spi_sclk`` and must stay high for at least 100 ns between frames. A write
takes effect within 10 core cycles of edge 55, so a read of the same register
in the next frame returns the new value.

Register map
------------

Every register is 32 bits wide and sits at an 8-bit address. Reads of unused
bits and of unused addresses return 0. Bits outside a register's fields are
ignored on writes, and the value checks look at the fields only. Writes to
read-only registers and to unused addresses are ignored without a flag. The
reset values below are those after a chip reset. What the core soft reset
clears is given under Resets.

.. list-table::
   :header-rows: 1

   * - Access
     - Read
     - Write
   * - R
     - Register value
     - Ignored, no flag
   * - W
     - 0
     - Takes effect unless refused
   * - RW
     - Register value
     - Takes effect unless refused
   * - RW1C
     - Register value
     - A 1 clears the bit, a 0 leaves it

Summary
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - R
     - 0x4D414301
     - Chip identifier
   * - 0x01
     - ``COMMAND``
     - W
     - 0
     - Starts operations
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - Operation in progress and held resets
   * - 0x03
     - ``RESET``
     - RW
     - 0
     - Core soft reset and capture reset
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Interrupt enables
   * - 0x05
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Interrupt flags
   * - 0x06
     - ``FE_CONTROL``
     - RW
     - 0
     - Front-end power enable
   * - 0x08
     - ``BURST_LENGTH``
     - RW
     - 512
     - Capture length
   * - 0x09
     - ``SAT_ENABLE``
     - RW
     - 0x3FF
     - Satellite slots taking part
   * - 0x0A
     - ``BIN_COUNT``
     - RW
     - 8
     - Doppler bins per satellite
   * - 0x0B
     - ``BIN_STEP``
     - RW
     - 0
     - NCO step between bins
   * - 0x0C
     - ``GRID_SIZE``
     - RW
     - 0x10101
     - Solver grid size per axis
   * - 0x0D
     - ``THRESHOLD``
     - RW
     - 0
     - Least accepted solver sum
   * - 0x10
     - ``RESULT_SUM``
     - R
     - 0
     - Best sum of the last grid
   * - 0x11
     - ``RESULT_T``
     - R
     - 0
     - Best position on the t axis
   * - 0x12
     - ``RESULT_E``
     - R
     - 0
     - Best position on the e axis
   * - 0x13
     - ``RESULT_N``
     - R
     - 0
     - Best position on the n axis
   * - 0x14
     - ``RESULT_INFO``
     - R
     - 0
     - Retries, acceptance and edges
   * - 0x15
     - ``CORR_CYCLES``
     - R
     - 0
     - Core cycles of the last correlate operation
   * - 0x16
     - ``CORR_PASSES``
     - R
     - 0
     - Passes of the last correlate operation
   * - 0x17
     - ``SOLVE_CYCLES``
     - R
     - 0
     - Core cycles of the last solve operation
   * - 0x18
     - ``SOLVE_HYPS``
     - R
     - 0
     - Hypotheses of the last solve operation
   * - 0x20
     - ``CODE_ADDR``
     - RW
     - 0
     - Code store address of the next load
   * - 0x21
     - ``CODE_DATA_LO``
     - RW
     - 0
     - Code store word, low half
   * - 0x22
     - ``CODE_DATA_HI``
     - RW
     - 0
     - Code store word, high half, and the store
   * - 0x24
     - ``MAP_ADDR``
     - RW
     - 0
     - Map slot and word of the next host access
   * - 0x25
     - ``MAP_DATA``
     - RW
     - undefined
     - Map word at ``MAP_ADDR``
   * - 0x28
     - ``BIST_CONTROL``
     - RW
     - 0x1FFF
     - SRAMs to test
   * - 0x29
     - ``BIST_STATUS``
     - R
     - 0
     - Result of the last BIST run
   * - 0x2A
     - ``BIST_FAIL``
     - R
     - 0
     - First failure of the last BIST run
   * - 0x40 + 8s + 0
     - ``CODE_SEL[s]``
     - RW
     - 0
     - Code sequence and system of slot s
   * - 0x40 + 8s + 1
     - ``WINDOW_START[s]``
     - RW
     - 0
     - Code phase of map phase 0
   * - 0x40 + 8s + 2
     - ``DOPPLER[s]``
     - RW
     - 0
     - NCO step at the bin centre
   * - 0x40 + 8s + 3
     - ``PHASE[s]``
     - RW
     - 0
     - Predicted code phase
   * - 0x40 + 8s + 4
     - ``INC_T[s]``
     - RW
     - 0
     - Phase change per t step
   * - 0x40 + 8s + 5
     - ``INC_E[s]``
     - RW
     - 0
     - Phase change per e step
   * - 0x40 + 8s + 6
     - ``INC_N[s]``
     - RW
     - 0
     - Phase change per n step

Satellite slots s run from 0 to 9, at addresses 0x40 to 0x8F. The eighth
register of each slot (0x47, 0x4F and so on) is unused, and so are 0x07, 0x0E,
0x0F, 0x19 to 0x1F, 0x23, 0x26, 0x27, 0x2B to 0x3F and 0x90 to 0xFF.
``MAP_DATA`` reads the map SRAM, whose content after power-up is undefined.

Fields
~~~~~~

Every field has the access of its register. A register's reset value is made
of its fields' reset values.

Control and status:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``ID``
     - [31:0]
     - ``id``
     - 0x4D414301
     - Chip identifier
   * - ``COMMAND``
     - [0]
     - ``capture``
     - 0
     - Capture a burst
   * - ``COMMAND``
     - [1]
     - ``correlate``
     - 0
     - Correlate the burst with every enabled slot
   * - ``COMMAND``
     - [2]
     - ``solve``
     - 0
     - Search the solver grids
   * - ``COMMAND``
     - [3]
     - ``clear_maps``
     - 0
     - Clear the maps of every enabled slot
   * - ``COMMAND``
     - [4]
     - ``bist``
     - 0
     - Run memory BIST on the SRAMs of ``BIST_CONTROL``
   * - ``STATUS``
     - [2:0]
     - ``state``
     - 0
     - Operation in progress (see the state values below)
   * - ``STATUS``
     - [8]
     - ``burst_valid``
     - 0
     - Set when a capture writes its last word. Cleared when a capture
       starts and when BIST starts on a capture SRAM
   * - ``STATUS``
     - [9]
     - ``solve_accepted``
     - 0
     - Copy of ``RESULT_INFO.accepted``
   * - ``STATUS``
     - [10]
     - ``soft_reset_held``
     - 0
     - 1 while the core soft reset holds the datapath, from the write of
       ``RESET.soft`` = 1 until two core cycles after the write of 0
   * - ``STATUS``
     - [11]
     - ``capture_reset_held``
     - 0
     - 1 while the capture writer is blocked, from the write of
       ``RESET.capture`` = 1 until the core has seen the sample domain leave
       reset (two ``fe_clk`` periods and about six core cycles after the
       write of 0). It stays 1 while ``fe_clk`` is stopped
   * - ``RESET``
     - [0]
     - ``soft``
     - 0
     - Core soft reset, held while 1
   * - ``RESET``
     - [1]
     - ``capture``
     - 0
     - Capture reset, held while 1
   * - ``IRQ_ENABLE``
     - [6:0]
     - ``enable``
     - 0
     - One enable per ``IRQ_STATUS`` bit. ``irq`` is high while any enabled
       flag is set
   * - ``IRQ_STATUS``
     - [0]
     - ``capture_done``
     - 0
     - A capture wrote its last word
   * - ``IRQ_STATUS``
     - [1]
     - ``correlate_done``
     - 0
     - A correlate operation finished
   * - ``IRQ_STATUS``
     - [2]
     - ``solve_done``
     - 0
     - A solve operation finished
   * - ``IRQ_STATUS``
     - [3]
     - ``bist_done``
     - 0
     - A BIST run finished
   * - ``IRQ_STATUS``
     - [4]
     - ``clear_done``
     - 0
     - A clear of the maps finished
   * - ``IRQ_STATUS``
     - [5]
     - ``refused``
     - 0
     - A write or a ``MAP_DATA`` read was refused
   * - ``IRQ_STATUS``
     - [6]
     - ``aborted``
     - 0
     - An operation was stopped by a reset bit
   * - ``FE_CONTROL``
     - [0]
     - ``power``
     - 0
     - Front-end power enable, driven on ``fe_en[0]``

Acquisition and solver settings:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``BURST_LENGTH``
     - [9:0]
     - ``units``
     - 512
     - Burst length in units of 32 samples
   * - ``SAT_ENABLE``
     - [9:0]
     - ``enable``
     - 0x3FF
     - One bit per satellite slot
   * - ``BIN_COUNT``
     - [3:0]
     - ``count``
     - 8
     - Doppler bins per satellite
   * - ``BIN_STEP``
     - [31:0]
     - ``step``
     - 0
     - NCO step between bins, two's complement
   * - ``GRID_SIZE``
     - [4:0]
     - ``t``
     - 1
     - Points on the t axis
   * - ``GRID_SIZE``
     - [12:8]
     - ``e``
     - 1
     - Points on the e axis
   * - ``GRID_SIZE``
     - [20:16]
     - ``n``
     - 1
     - Points on the n axis
   * - ``THRESHOLD``
     - [19:0]
     - ``sum``
     - 0
     - Least sum that is accepted

Results and counters. The solver clears its results when a solve starts and
updates them after every grid, and each counter restarts with its operation:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``RESULT_SUM``
     - [19:0]
     - ``sum``
     - 0
     - Best sum of the last grid
   * - ``RESULT_T``
     - [31:0]
     - ``position``
     - 0
     - Best position on the t axis, two's complement, in units of the first
       grid's step with 4 fractional bits. Bits [31:16] repeat bit 15
   * - ``RESULT_E``
     - [31:0]
     - ``position``
     - 0
     - As ``RESULT_T``, on the e axis
   * - ``RESULT_N``
     - [31:0]
     - ``position``
     - 0
     - As ``RESULT_T``, on the n axis
   * - ``RESULT_INFO``
     - [2:0]
     - ``retries``
     - 0
     - Retries used, 0 to 4. ``retries`` counts a retry from the end of the
       grid that starts it
   * - ``RESULT_INFO``
     - [8]
     - ``accepted``
     - 0
     - The last grid was accepted
   * - ``RESULT_INFO``
     - [9]
     - ``edge_t``
     - 0
     - The last grid's best hypothesis is on a t edge
   * - ``RESULT_INFO``
     - [10]
     - ``edge_e``
     - 0
     - The last grid's best hypothesis is on an e edge
   * - ``RESULT_INFO``
     - [11]
     - ``edge_n``
     - 0
     - The last grid's best hypothesis is on an n edge
   * - ``CORR_CYCLES``
     - [31:0]
     - ``cycles``
     - 0
     - Core cycles in the correlate state
   * - ``CORR_PASSES``
     - [31:0]
     - ``passes``
     - 0
     - Passes started
   * - ``SOLVE_CYCLES``
     - [31:0]
     - ``cycles``
     - 0
     - Core cycles in the solve state
   * - ``SOLVE_HYPS``
     - [31:0]
     - ``hypotheses``
     - 0
     - Hypotheses evaluated over every grid

Code store and map access:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``CODE_ADDR``
     - [8:0]
     - ``word``
     - 0
     - Code store word of the next load
   * - ``CODE_DATA_LO``
     - [31:0]
     - ``chips``
     - 0
     - Chips 0 to 31 of the word (bit i is chip i), held
   * - ``CODE_DATA_HI``
     - [31:0]
     - ``chips``
     - 0
     - Chips 32 to 63 of the word. A write stores ``{CODE_DATA_HI,
       CODE_DATA_LO}`` at ``CODE_ADDR`` and then increments ``CODE_ADDR``
       (511 wraps to 0)
   * - ``MAP_ADDR``
     - [8:0]
     - ``word``
     - 0
     - Map word of the next host access
   * - ``MAP_ADDR``
     - [19:16]
     - ``slot``
     - 0
     - Satellite slot of the next host access
   * - ``MAP_DATA``
     - [15:0]
     - ``even``
     - undefined
     - Even phase of the map word. A read or a write increments
       ``MAP_ADDR.word`` (479 wraps to 0)
   * - ``MAP_DATA``
     - [31:16]
     - ``odd``
     - undefined
     - Odd phase of the map word

Memory BIST:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``BIST_CONTROL``
     - [12:0]
     - ``sram``
     - 0x1FFF
     - SRAMs to test, one bit per SRAM index
   * - ``BIST_STATUS``
     - [0]
     - ``pass``
     - 0
     - The last run finished with no failure
   * - ``BIST_STATUS``
     - [1]
     - ``fail``
     - 0
     - The last run finished with a failure
   * - ``BIST_STATUS``
     - [28:16]
     - ``failed``
     - 0
     - One bit per SRAM index that has failed in this run so far
   * - ``BIST_FAIL``
     - [8:0]
     - ``address``
     - 0
     - Address of the first failure
   * - ``BIST_FAIL``
     - [19:16]
     - ``sram``
     - 0
     - SRAM index of the first failure. Of several SRAMs failing in the same
       cycle, the lowest index is recorded
   * - ``BIST_FAIL``
     - [31]
     - ``valid``
     - 0
     - A failure has been recorded in this run

Satellite slots:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``CODE_SEL[s]``
     - [3:0]
     - ``sequence``
     - 0
     - Code store sequence
   * - ``CODE_SEL[s]``
     - [8]
     - ``system``
     - 0
     - 0 for GPS L1 C/A, 1 for BeiDou B1I
   * - ``WINDOW_START[s]``
     - [13:0]
     - ``start``
     - 0
     - Code phase of map phase 0, in samples
   * - ``DOPPLER[s]``
     - [31:0]
     - ``step``
     - 0
     - NCO step at the bin centre, two's complement
   * - ``PHASE[s]``
     - [21:0]
     - ``phase``
     - 0
     - Predicted code phase, samples with 8 fractional bits
   * - ``INC_T[s]``
     - [31:0]
     - ``increment``
     - 0
     - Phase change per t step, samples with 8 fractional bits, two's
       complement
   * - ``INC_E[s]``
     - [31:0]
     - ``increment``
     - 0
     - As ``INC_T[s]``, per e step
   * - ``INC_N[s]``
     - [31:0]
     - ``increment``
     - 0
     - As ``INC_T[s]``, per n step

``STATUS.state`` takes these values:

.. list-table::
   :header-rows: 1

   * - Value
     - State
   * - 0
     - idle
   * - 1
     - clear
   * - 2
     - capture
   * - 3
     - correlate
   * - 4
     - solve
   * - 5
     - bist

Refused writes
~~~~~~~~~~~~~~

A refused write leaves the register unchanged and sets
``IRQ_STATUS.refused``. A refused ``MAP_DATA`` read returns 0, leaves
``MAP_ADDR`` unchanged and sets the same flag. The register file is busy while
``STATUS.state`` is not idle, while ``RESET.soft`` is 1 and while
``STATUS.soft_reset_held`` is 1. These requests are refused:

* while busy, a write to ``COMMAND``, to a setting (0x08 to 0x0D), to the code
  store and map registers (0x20 to 0x22, 0x24 and 0x25), to ``BIST_CONTROL``
  or to a satellite slot register, and a ``MAP_DATA`` read;
* a write whose field lies outside the accepted values below;
* a ``COMMAND`` write that sets no bit, sets ``bist`` together with another
  bit, or sets ``correlate`` without ``capture`` while
  ``STATUS.burst_valid`` is 0.

``RESET``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``FE_CONTROL`` are never refused,
and the registers that are not named here have no value check.

.. list-table::
   :header-rows: 1

   * - Field
     - Accepted values
   * - ``BURST_LENGTH.units``
     - 16 to 512
   * - ``BIN_COUNT.count``
     - 1 to 8
   * - ``GRID_SIZE.t``
     - odd, 1 to 31
   * - ``GRID_SIZE.e``
     - odd, 1 to 31
   * - ``GRID_SIZE.n``
     - odd, 1 to 31
   * - ``MAP_ADDR.word``
     - 0 to 479
   * - ``MAP_ADDR.slot``
     - 0 to 9
   * - ``WINDOW_START[s].start``
     - 0 to 16367
   * - ``PHASE[s].phase``
     - 0 to 4190207
   * - ``INC_T[s].increment``
     - -4190207 to 4190207
   * - ``INC_E[s].increment``
     - -4190207 to 4190207
   * - ``INC_N[s].increment``
     - -4190207 to 4190207

The phase limits are the solver's modulus, 16368 x 256 = 4190208.

Operations
----------

A ``COMMAND`` write starts the operations whose bits are set, one after the
other in the order clear maps, capture, correlate, solve, each setting its own
``IRQ_STATUS`` bit as it finishes. BIST runs alone. ``STATUS.state`` shows the
operation in progress.

Clear maps
~~~~~~~~~~

Writes 0 to all 480 words of the map of every enabled satellite, one word a
cycle, so it takes 480 cycles for each enabled slot and at most 40 more.

Capture
~~~~~~~

The sample domain packs 16 complex samples into each 32-bit capture word:
sample m of the word (m = 0 first) is at bit 2m (I) and bit 2m+1 (Q). Word w
of the burst is written to capture SRAM w mod 2 at address w / 2, so address
k of both SRAMs together holds samples 32k to 32k+31. A burst of
``BURST_LENGTH`` units holds 32 x ``BURST_LENGTH`` samples.

Timing of the first sample: after the capture starts, the sample domain sees
the start through a two-stage synchronizer and raises ``fe_en[1]`` after the
rising edge E0 of ``fe_clk`` at which it becomes active. The sample captured
on the next rising edge (E1) is sample 0 of the burst: the sample that the
front end launches 2 to 24 ns after E0, within the sample input budget (see
the integration notes, Interface timing). ``fe_en[1]`` may reach its pin up to
20 ns after E0, so it marks the burst but cannot hold back the sample launched
at E0; the front end streams while ``fe_en[0]`` is high. ``fe_en[1]`` rises
within four ``fe_clk`` periods after the capture starts, and
``IRQ_STATUS.capture_done`` is set within four ``fe_clk`` periods after the
last sample. ``fe_en[1]`` falls within four ``fe_clk`` periods after the last
sample of the burst. The bench's front-end model changes its outputs on the
falling edge of ``fe_clk``, 30.5 ns after the rising edge and so outside that
budget: it models the order of the samples at RTL without pin delays, not
their timing.
``STATUS.burst_valid`` is set when the last word has been written and cleared
when a capture starts.

Correlate
~~~~~~~~~

For every enabled satellite slot s in ascending order, for each bin b = 0 to
``BIN_COUNT`` - 1, and for each phase group g = 0 to 960 / LANES - 1, one pass
correlates the whole burst with LANES code phases. LANES is 16 (see the
specification). A correlate uses ``BURST_LENGTH`` as it stands when it
starts, so a setting longer than the last capture reads words that the
capture did not write.

* NCO step: ``DOPPLER[s] + (b - BIN_COUNT / 2) x BIN_STEP``, modulo 2^32,
  with the division rounded down, so the bins are centred on ``DOPPLER[s]``
  (eight bins run from -4 to +3 steps, one bin sits at ``DOPPLER[s]``).
* Carrier phase of sample 32k + m (cycle k, m = 0 to 31), with step f:
  ``p = (((32 k f) mod 2^32) >> 16) + (((m f) mod 2^32) >> 16)``, modulo 2^16.
  The quadrant ``q = p >> 14`` rotates the sample by -q x 90 degrees:
  q = 0 gives (I, Q), 1 gives (Q, not I), 2 gives (not I, not Q), 3 gives
  (not Q, I).
* Code: sequence ``CODE_SEL[s].sequence`` holds chip i at code store word
  32 x sequence + i / 64, bit i mod 64. GPS L1 C/A has 1023 chips of 16
  samples, BeiDou B1I 2046 chips of 8 samples; both repeat every 16368
  samples. Lane j of pass g uses code phase
  ``c0 = (WINDOW_START[s] + g x LANES + j) mod 16368``, and correlates sample
  n of the burst with chip ``((c0 + n) mod 16368) / samples_per_chip``.
* Lane sums: I = sum over the burst of (1 - 2 (I' xor chip)) and the same for
  Q, where I' and Q' are the rotated sample bits. Both fit in 16 bits.
* Magnitude: ``|I| + |Q|``, saturated at 65535.
* Map update: map phase x = g x LANES + j is kept at map word x / 2, half x mod
  2 (even phases in bits [15:0]). The first bin of a correlate operation
  writes the magnitude; later bins keep the larger of the stored and the new
  value.

A pass of a full burst (512 units) takes at most 536 cycles, passes running
back to back. ``CORR_CYCLES`` and ``CORR_PASSES`` count the operation.

Solve
~~~~~

The solver searches a grid of time (t), east (e) and north (n) offsets. All
phases are in samples with 8 fractional bits, modulo M = 16368 x 256. Only
enabled satellite slots take part.

For grid r (r = 0 first), with centre phases C[s] and steps Dt[s], De[s],
Dn[s], and axis sizes Nt, Ne, Nn with half widths h = (N - 1) / 2, the
hypotheses are visited with i running from -ht to ht (outermost), then j from
-he to he, then l from -hn to hn (innermost). For each:

* ``phase[s] = (C[s] + i Dt[s] + j De[s] + l Dn[s]) mod M``
* ``x[s] = ((phase[s] >> 8) - WINDOW_START[s]) mod 16368``
* the satellite's value is map phase x[s] of map s if x[s] < 960, else 0
* the sum is the total over enabled satellites (20 bits)

The running maximum keeps the first hypothesis with the largest sum. After
the grid, an axis counts as an edge when its size is 3 or more and the best
index is -h or h on it. The result is accepted when the best sum is at or
above ``THRESHOLD`` and no axis is an edge. If it is not accepted and fewer
than four retries have been used, the next grid is centred on the best
hypothesis (C[s] becomes its phase), each axis that was an edge keeps its
step, each other axis halves it (arithmetic shift right by one), and the grid
is searched again. The first grid uses C[s] = ``PHASE[s]`` and the steps
``INC_T[s]``, ``INC_E[s]``, ``INC_N[s]``.

The result position on each axis starts at 0 and adds, after every grid, the
best index times the axis's step scale, which starts at 16 and halves with
the step. ``RESULT_SUM`` and the edge bits describe the last grid.
``SOLVE_HYPS`` counts every hypothesis of every grid. The solver evaluates one
hypothesis per cycle, and ``SOLVE_CYCLES`` is at most ``SOLVE_HYPS`` plus 40
for each grid; with 1,331 hypotheses a grid, cycles per hypothesis stay below
1.05.

Memory BIST
~~~~~~~~~~~

March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) runs at
the core clock on every SRAM selected by ``BIST_CONTROL``, all at once,
through the SRAMs' BIST pins. Two-port SRAMs are written through port A and
read through port B. ``BIST_STATUS`` and ``BIST_FAIL`` give the result, and
``IRQ_STATUS.bist_done`` is set at the end. A run takes at most 5,200 cycles,
whatever the selection, and a selection of none passes. BIST overwrites the
tested SRAMs, so ``STATUS.burst_valid`` is cleared when a capture SRAM is
tested.

SRAM index
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - SRAM
   * - 0, 1
     - Capture SRAM 0 and 1 (two-port 512x32)
   * - 2
     - Code store (single-port 512x64)
   * - 3 to 12
     - Map of satellite slot 0 to 9 (single-port 512x32)

Where requests meet
-------------------

The register file takes one SPI request at a time, and two requests are at
least one frame apart (about 3 us at 20 MHz). Only one operation runs at a
time. The table gives the outcome wherever two requests can reach one
register, SRAM or unit.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of 1 to an ``IRQ_STATUS`` bit in the same cycle as the event
       that sets it
     - The bit stays set. ``irq`` stays high if the bit is enabled.
   * - A read of a register in the cycle that the hardware updates it
     - A read takes the whole register in one core cycle, so its fields
       belong together. Registers read in different frames can straddle an
       update. The results and counters are final once the operation's done
       bit is set, and read as live values before.
   * - A write to ``CODE_ADDR`` or ``MAP_ADDR`` against its own increment
     - They never meet. The increment follows the ``CODE_DATA_HI`` write or
       the ``MAP_DATA`` access within two core cycles, long before the next
       request.
   * - ``COMMAND`` while an operation runs, or while the core soft reset is
       held
     - Refused and flagged. The running operation goes on.
   * - ``COMMAND`` in the cycle that the previous operation ends
     - Decided by ``STATUS.state`` in the request cycle: refused while it is
       not yet idle, accepted once it is. A host that waits for the done bit
       never sees the refusal.
   * - A setting, code store or map write while an operation runs
     - Refused and flagged. The register and the SRAMs keep their content.
   * - ``MAP_DATA`` read while an operation runs
     - Refused and flagged. It returns 0, and ``MAP_ADDR`` does not move.
   * - Map SRAMs: map update, solver, clear, BIST and host access
     - Only the running operation uses them, because host access is refused
       while one runs.
   * - Code store: host load, correlator and BIST
     - As for the maps. The host loads only while the chip is idle.
   * - Capture SRAMs: capture writer (port A), correlator (port B) and BIST
     - Capture, correlate and BIST are separate operations and never overlap.
   * - BIST against normal access
     - BIST is an operation like the others, so every refusal above holds
       while it runs. Other reads are answered. ``BIST_STATUS.pass`` and
       ``fail`` read 0 during the run, and ``BIST_STATUS.failed`` and
       ``BIST_FAIL`` show the failures found so far.
   * - ``RESET.soft`` written while an operation runs
     - The operation stops and ``IRQ_STATUS.aborted`` is set.
   * - ``RESET.soft`` written in the cycle that an operation ends
     - Exactly one of the operation's done bit and ``aborted`` is set.
   * - ``RESET.soft`` written while idle
     - No flag. The results and counters read 0 afterwards.
   * - SPI frames while the core soft reset is held
     - The SPI port and the register file keep working. Reads are answered,
       writes to ``RESET``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``FE_CONTROL``
       take effect, and the requests listed under Refused writes are
       refused.
   * - ``RESET.capture`` written during a capture
     - The capture ends as aborted, and the rest of its ``COMMAND`` does not
       run.
   * - A capture started while ``RESET.capture`` is 1
     - It ends as aborted within two core cycles.
   * - ``RESET.capture`` written while idle, or during any other operation
     - The sample domain is reset and nothing else. The capture SRAMs and
       ``STATUS.burst_valid`` are kept, and no flag is set.
   * - ``rst_n`` low during a frame
     - The frame makes no request, even if ``rst_n`` rises before its last
       edge, and ``spi_miso`` is 0 for the rest of it. The next frame after a
       rising edge of ``spi_cs_n`` runs normally.
   * - The first frame after ``rst_n`` rises
     - ``spi_cs_n`` may fall 100 ns after ``rst_n`` rises, with ``clk``
       running. That frame runs normally.
   * - The first frame after ``RESET.soft`` or ``RESET.capture`` returns to 0
     - It runs normally. The soft reset hold ends two core cycles after the
       write of 0, long before the next request. A capture started while
       ``STATUS.capture_reset_held`` is still 1 takes its first word once the
       sample domain has left reset, and loses none.

Partition ports
---------------

The correlator partition ``mahlab_corr`` runs on the gated core clock. Read
requests are registered outputs, and the data of a request made in cycle t
is on ``smp_word`` or ``code_word`` in cycle t + 2.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock (gated at the top) and datapath reset
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 1, 1, 4
     - in
     - Test
   * - ``scan_out``
     - 4
     - out
     - Test
   * - ``ctl_load``
     - 1
     - in
     - Takes the next pass descriptor; allowed while ``ctl_ready`` is high
   * - ``ctl_step``
     - 32
     - in
     - NCO step of the pass
   * - ``ctl_code_sel``
     - 4
     - in
     - Code store sequence
   * - ``ctl_code_bds``
     - 1
     - in
     - 1 for BeiDou B1I (8 samples a chip), 0 for GPS L1 C/A (16)
   * - ``ctl_code_phase``
     - 14
     - in
     - Code phase of lane 0, below 16368
   * - ``ctl_length``
     - 10
     - in
     - Burst length in cycles (units of 32 samples)
   * - ``ctl_tag``
     - 16
     - in
     - Carried unchanged to ``mag_tag``
   * - ``ctl_ready``
     - 1
     - out
     - The descriptor register is free
   * - ``ctl_busy``
     - 1
     - out
     - A pass is loaded, running or draining
   * - ``smp_rd``, ``smp_addr``
     - 1, 9
     - out
     - Read of capture address k (both SRAMs)
   * - ``smp_word``
     - 64
     - in
     - ``{SRAM1[k], SRAM0[k]}``: sample 32k + m at bits 2m and 2m+1
   * - ``code_rd``, ``code_addr``
     - 1, 9
     - out
     - Code store read
   * - ``code_word``
     - 64
     - in
     - Code store word
   * - ``mag_valid``
     - 1
     - out
     - One lane magnitude this cycle
   * - ``mag_lane``
     - 5
     - out
     - Lane index j
   * - ``mag_data``
     - 16
     - out
     - Magnitude
   * - ``mag_tag``
     - 16
     - out
     - Tag of the pass

Magnitudes leave in lane order, one a cycle, with no back-pressure.
