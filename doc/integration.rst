Bulkhead-PPM integration notes
==============================

Bulkhead-PPM is a pad-ring chip of 81 pads in IHP SG13G2. It takes photon time tags from the time-to-digital converter (TDC) on the west edge and drives the LLR link to the decoder on the east edge. Clock, reset, test and JTAG pins are on the south edge, and the I/O supply is on the north edge. The die is 2,333 x 3,105 um. Its width is set by the macro rows and its height by the 29 pads of the west edge, as long as the standard cells stay under 0.625 mm\ :sup:`2`, which the plan's estimate of 0.60 mm\ :sup:`2` does (the floorplan note, Bulkhead-PPM floorplan and clocking, section Core outline). The pins, registers and link formats are specified in the interface note (Bulkhead-PPM interface).

Pinout
------

The pad order below is the one that the floorplan script places. Each forwarded clock sits at the centre of its edge between that edge's core supply pads (tag_clk on the west edge, llr_clk on the east edge, core_clk on the south edge), and tag_data[k] and llr_data[k] sit at the same height, so scan chain k runs straight across the die. Positions count from the south end on the west and east edges and from the west end on the south and north edges, at a pitch of about 85 um.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30

   * - position
     - west (south to north)
     - east (south to north)
   * - 1 to 12
     - tag_data[0] to tag_data[11]
     - llr_data[0] to llr_data[11]
   * - 13
     - tag_kind[0]
     - llr_valid
   * - 14
     - VSS
     - VSS
   * - 15
     - tag_clk
     - llr_clk
   * - 16
     - VDD
     - VDD
   * - 17
     - tag_kind[1]
     - llr_sof
   * - 18 to 29
     - tag_data[12] to tag_data[23]
     - llr_data[12] to llr_data[23]

.. list-table::
   :header-rows: 1
   :widths: 10 30 30

   * - position
     - south (west to east)
     - north (west to east)
   * - 1
     - tck
     - IOVDD
   * - 2
     - tms
     - IOVSS
   * - 3
     - tdi
     - VDD
   * - 4
     - tdo
     - VSS
   * - 5
     - VSS
     - IOVDD
   * - 6
     - core_clk
     - IOVSS
   * - 7
     - VDD
     - IOVDD
   * - 8
     - trst_n
     - IOVSS
   * - 9
     - rst_n
     - VDD
   * - 10
     - test_mode
     - VSS
   * - 11
     - scan_en
     - IOVDD
   * - 12
     -
     - IOVSS

The pad cells are the kit's sg13g2_IOPadIn for every input, 16 mA or 30 mA output pads (sg13g2_IOPadOut16mA or sg13g2_IOPadOut30mA) for all 27 LLR pins, the chosen strength being the one that closes timing, and a tri-state pad for tdo. Each signal pad has a 70 x 70 um bond pad on its outer side.

Supplies
--------

============ ====== ============= =====================================================
supply       pads   nominal       notes
============ ====== ============= =====================================================
VDD, VSS     5 + 5  1.2 V         core and SRAM arrays; one pair each on the west, east and south edges, two pairs on the north edge
IOVDD, IOVSS 4 + 4  3.3 V         pad ring; all on the north edge
============ ====== ============= =====================================================

Timing is closed at 1.08 V and 125 C (slow) and at 1.32 V and -40 C (fast) for the core, with the I/O cells at 3.0 V and 3.6 V. The static drop inside the chip, from the core pads, is at most 1.6% per rail at the full-load power (the floorplan note, section IR budget), so the package and board must hold VDD at the pads within the rest of the slow corner's margin. The project specifies no order in which the two supplies come up.

All I/O supply pads are on the north edge, so the 27 output drivers of the east edge draw their switching current through the pad ring from there. The board should give the north I/O supply pads short, well-decoupled connections.

Board load
----------

Every output is timed into 10 pF, the LLR link and tdo alike, and the board must not load an output with more. The output pads' Liberty capacitance limits (2.1 pF for 16 mA, 2.6 pF for 30 mA) lie below that load, although their delay tables reach 15 pF and 30 pF, so the pads' outside pins are listed as exceptions in the sign-off configuration and their delays come from the tables. Inputs are timed with an sg13g2_buf_4 as the source.

LLR link timing
---------------

The decoder sees llr_clk at 57.6 MHz (17.36 ns), with llr_valid, llr_sof and llr_data changing just after each rising edge of llr_clk and sampled at the next rising edge.

================================================== ================================
at the chip's pins, into 10 pF                     value
================================================== ================================
llr_clk period                                     17.36 ns (core_clk / 2)
data stable before the capturing rising edge       at least 7.0 ns
data stable after the rising edge                  at least 0 ns (the chip keeps 0.05 ns in its own timing)
slots per word                                     8 (3 bits each)
largest rate                                       460.8 M slots/s
================================================== ================================

The decoder's own setup and hold, and any skew between llr_clk and the data on the board, must fit inside this window, so llr_clk and llr_data should be routed as a matched group. llr_data and llr_sof are 0 whenever llr_valid is 0, and llr_valid can be low between any two words (the interface note, section LLR link).

Reset and start-up
------------------

1. Bring up VDD and IOVDD.
2. Start core_clk (115.2 MHz) and tag_clk (96 MHz, forwarded by the TDC, which may send idle words).
3. Hold rst_n low for at least 100 ns with both clocks running. Hold trst_n low for at least 100 ns too, or reset the TAP with five TCK cycles at TMS high.
4. Release rst_n. The chip clears both histogram copies in 512 cycles, and READY rises at most 560 core cycles (4.9 us) later. Words that arrive before READY are discarded, configuration words too.
5. Read STATUS through the TAP until READY (bit 0) is 1, or wait 4.9 us.
6. Send the configuration words below.
7. With ACQUIRE set, the first window is an acquisition window. LOCKED (STATUS bit 2) rises when the grid moves, and LLR output starts with the first window that starts after that, when LLR_ON (bit 3) rises.

If tag_clk is stopped, the link domain stays in reset, and it leaves reset on the second tag_clk edge after the clock restarts. The link accepts no word until both domains are out of reset.

Configuration for a typical start
---------------------------------

Configuration words are link words with tag_kind 3, the register address in tag_data[23:16] and the data in tag_data[15:0]. This example starts at M = 16 with 256-symbol windows and 2.0 ns slots (P = 250.0 LSB), with acquisition, tracking and the pacer on. The LLR scale and the loop gains are example values, and the gains are set for the link's photon rate.

===== ============= ========== ===========================================================
order tag_data      register   meaning
===== ============= ========== ===========================================================
1     0x01_0210     FORMAT     M = 16 (bits 1:0 = 0), 256 symbols (bits 5:4 = 1), scale 2
2     0x02_0000     PERIOD_LO  P bits 15:0
3     0x03_0FA0     PERIOD_HI  P bits 31:16: P = 0x0FA0_0000 / 2\ :sup:`20` = 250.0 LSB
4     0x04_00C6     GAIN       KP = 6, KI = 12
5     0x05_0000     ORIGIN_LO  symbol 0 at time 0 of epoch 0
6     0x06_0000     ORIGIN_MID
7     0x07_0000     ORIGIN_HI
8     0x00_0027     CONTROL    ENABLE, TRACK, ACQUIRE, PACER
9     0x0F_0000     APPLY      load the set; with ENABLE set the tracker starts at once
===== ============= ========== ===========================================================

CONTROL must be written before APPLY, because an APPLY with ENABLE set is what starts the tracker. The smallest period that a set may load is 217.015625 LSB (0x0D90_4000), because at a faster slot rate the data slots would arrive faster than the link sends them (the specification, section Symbol format). KI must be 12 or more (the specification, section Loop update). CYCLE keeps its reset value (0x43D1, 1085.06 LSB) while core_clk is 115.2 MHz, and must be written if it is not. Epoch 0 is the first epoch after rst_n, because the chip counts rollover words from there. ORIGIN only has to lie between 134 us before and 67 us after the first photon, the fold's offset range of -2\ :sup:`23` to 2\ :sup:`24` - 1 LSB, since acquisition then finds the symbol boundary and the slot phase.

Test modes
----------

Scan
~~~~

Scan is full, and each chain holds the flops of one clock domain. The tester holds test_mode at 1, drives core_clk, tag_clk and tck from their own pads at up to 20 MHz, and shifts with scan_en at 1. Chain k enters on tag_data[k] and leaves on llr_data[k], up to 24 chains balanced by length. The scan insertion report gives the chain count and lengths. The tester may take 20 ns after a rising edge to drive the inputs, and the outputs are valid 20 ns before the next rising edge (40% of the 50 ns period outside the chip). llr_clk toggles at half the core_clk rate during shift. Capture pulses run at the shift rate with scan_en at 0, and no at-speed capture is timed.

Memory BIST
~~~~~~~~~~~

MBIST runs on core_clk at 115.2 MHz through the TAP, and tag_clk may be stopped.

1. Load instruction MBIST_START (0x4) and shift a 1 through Update-DR to start the run.
2. Wait for the run. The March takes 5,632 cycles (48.9 us at 115.2 MHz, all eight macros in parallel), and the clear after it 512 cycles.
3. Load MBIST_STATUS (0x5) and capture its 10 bits: MBIST_DONE in bit 0, MBIST_FAIL in bit 1 and the failing macro map in bits 9:2, in the order of the interface note.

The run leaves the configuration registers as they were and returns the tracker to the not-started state, so the configuration must be applied again before traffic. rst_n during a run ends it.

JTAG
~~~~

The TAP has a 4-bit instruction register that captures 0b0001, and Test-Logic-Reset selects IDCODE (0x1B4D_5001). TCK runs at up to 10 MHz. TDO changes on the falling edge of TCK and is high impedance outside Shift-IR and Shift-DR. The chip has no boundary-scan register, so board interconnect test through the TAP is not available.

Hand-off views
--------------

The views are planned as a hand-off target of the Makefile, built from the final database, and go out together with this pinout and the power and IR reports of the three workloads.

============== ====================================================================
view           contents
============== ====================================================================
GDS            the sealed, filled layout with the pad ring, bond pads and seal ring
LEF            the die outline and the bond pads as pins, for package and board tools
Liberty        a timing model of the chip at the slow and fast corners
netlist        the final Verilog netlist, with the pad cells and macros as instances
SPEF           parasitics of the final layout, one file for each extraction corner
SDC            one constraint file for each mode (func, shift, mbist, jtag)
============== ====================================================================

The keep-out at the core's northeast corner is empty. The process monitor that wafer test reads is not placed, because its layout is not available to the project (Bulkhead-PPM design review, DR-19). Whether the views come from a signed-off database is stated in the README.
