Saraburi-rca ASIC hand-off
==========================

The subsystem that goes to the ASIC flow is the module ``beamformer`` with
everything under it in ``rtl/``, ``rtl/lib`` and ``rtl/mem``. It contains no
FPGA primitive and elaborates from those three folders alone. The FPGA build
reads the same files, except that four library cells and both memory wrappers
come from ``fpga/lib`` and ``fpga/mem``, and it adds a top level with the pads,
the PLLs and the pin registers. ``flow/sources.f`` lists exactly what the FPGA
build reads.

Files
-----

================================================ ================================= ==========================================
File                                             Silicon                           FPGA build
================================================ ================================= ==========================================
``rtl/*.v``                                      subsystem, top ``beamformer``     the same files
``rtl/lib/lib_synchronizer.v``,                  behavioural models, to be mapped  the same files
``rtl/lib/lib_reset_synchronizer.v``             to the library's synchronizer
``rtl/lib/lib_clock_gate.v``                     latch-based clock gate            ``fpga/lib``, DCCA
``rtl/lib/lib_clock_divider.v``                  synchronizer, gate and toggle     ``fpga/lib``, ECLKSYNCB and CLKDIVF
``rtl/lib/lib_deserializer.v``                   flops on both edges               ``fpga/lib``, IDDRX2F
``rtl/lib/lib_input_delay.v``                    a wire in the model               ``fpga/lib``, DELAYG in ECLK_CENTERED mode
``rtl/mem/mem_dual_clock.v``,                    behavioural RAM models, to be     ``fpga/mem``, inferred DP16KD with no
``rtl/mem/mem_simple_dual_port.v``               replaced by SRAM wrappers         output register
none                                             the chip top level                ``fpga/fpga_top.v``: PLLs, global buffers,
                                                                                   power-on count, usb and pulser pin
                                                                                   registers, bridge clock check
none                                             the chip pad ring                 ``fpga/saraburi.lpf``: pins, banks and
                                                                                   I/O standards
================================================ ================================= ==========================================

The ECP5 models in ``sim/ecp5`` serve the FPGA simulations only.

Library cells
-------------

Every cell below must keep the ports and the behaviour of its model in
``rtl/lib``. The timing that the RTL assumes is given with each cell.

=========================== ============================================ ==============================================
Cell                        Ports                                        Function
=========================== ============================================ ==============================================
lib_synchronizer            clock, reset, data_in[WIDTH-1:0],            two flops per bit, reset asynchronously to
#(WIDTH, RESET_VALUE)       data_out[WIDTH-1:0]                          RESET_VALUE
lib_reset_synchronizer      clock, reset_in, reset_out                   reset_out asserted asynchronously with
                                                                         reset_in, released on the second clock edge
                                                                         after reset_in falls
lib_clock_gate              clock, enable, gated_clock                   enable latched while clock is low,
                                                                         gated_clock = clock AND the latched enable
lib_clock_divider           bit_clock, stop, reset, edge_clock,          edge_clock is bit_clock gated by stop,
                            divided_clock                                divided_clock is edge_clock divided by 2
lib_deserializer            data, edge_clock, divided_clock, reset,      1:4 double-data-rate input, parallel[0] the
                            parallel[3:0]                                earliest bit
lib_input_delay             data, delayed                                fixed delay of one data or frame lane
=========================== ============================================ ==============================================

Notes on each cell:

* **lib_synchronizer** has exactly two stages. The handshake latencies in the
  specification count on them (for example pulser_enable up to 3 ref cycles
  late, and ready levels low for two cycles after a reset), so a cell with a
  third stage needs those figures checked again. Each bit is synchronized on
  its own. Multi-bit instances carry Gray pointers (11 bits in the stream
  FIFO, 5 bits in each trace FIFO) or independent levels, never a binary
  value.
* **lib_reset_synchronizer** takes an active-high reset_in from another domain
  and must assert reset_out with no clock running. A stopped capture clock
  still has to see its reset.
* **lib_clock_gate** must be glitch-free, so the enable is taken only while the
  clock is low. It is used only inside lib_clock_divider on the 187.5 MHz bit
  clock.
* **lib_clock_divider** takes stop from the core domain and retimes it on
  bit_clock with two flops, so edge_clock starts and stops only on whole
  bit-clock periods and never gives a short pulse. divided_clock is low while
  reset is asserted, and the first edge_clock rising edge after reset falls
  takes it high. Its rising edges therefore follow rising edges of edge_clock.
  The front-end monitor steps through stop, divider reset, release and
  restart, holding each step for 8 core cycles (160 ns), so the cell has that
  long to settle at each step. Either restart phase is allowed, because the
  marker alignment does not depend on it (specification, Labelling samples in
  the capture domain). Note that the silicon model also closes the gate while
  reset is asserted, and the ECP5 version does not. The monitor always stops
  the clock first, so the RTL does not see the difference.
* **lib_deserializer** samples data on both edges of edge_clock. At each
  rising edge of divided_clock, parallel takes the four bits of the previous
  divided_clock cycle: bit 0 from the edge_clock rising edge that coincided
  with the previous divided_clock rising edge, bit 1 from the falling edge
  after it, then bits 2 and 3. The latency is one divided_clock cycle. The
  pairs move on the falling edge of edge_clock, so the rising edge of
  divided_clock must land within half a bit period (2.67 ns) of the edge_clock
  rising edge, less setup and hold. reset is asynchronous and clears parallel.
* **lib_input_delay** is a wire in the model. In silicon it must match the
  insertion delay of the edge-clock tree, so that the bit-clock edges stay in
  the middle of each bit at the deserializer flops, as DELAYG does in
  ECLK_CENTERED mode. Every front end has nine (eight data lanes and the frame
  line). The bit clock does not pass through it. The LVDS budget in the
  timing budget document gives the window.

Memory wrappers
---------------

Both wrappers read synchronously with no output register. Data for the
address presented at one rising edge of the read clock is valid after that
edge, and read_data holds its value while read_enable is low. A write takes
place at the rising edge of the write clock where write_enable is high. The
contents at power-on are undefined and no wrapper has a reset.

======================== ===================================================== ===========================================
Wrapper                  Ports                                                 Read of a word being written
======================== ===================================================== ===========================================
mem_dual_clock           write_clock, write_enable, write_address,             undefined within two write-clock periods of
#(DEPTH, WIDTH)          write_data[WIDTH-1:0], read_clock, read_enable,       the read edge
                         read_address, read_data[WIDTH-1:0]
mem_simple_dual_port     clock, write_enable, write_address,                   undefined in the same cycle (the model
#(DEPTH, WIDTH)          write_data[WIDTH-1:0], read_enable, read_address,     returns x)
                         read_data[WIDTH-1:0]
======================== ===================================================== ===========================================

ADDRESS_WIDTH is a third parameter, $clog2(DEPTH) by default. The RTL does
not rely on reading a word while it is written. The accumulator forwards such
words through its own bypass, the history is read only after capture_done, and
the stream FIFO reads a word only after its write pointer has crossed.

The elaborated RTL at TRACE_TAPS = 1 holds these instances:

==================== ============= ======= =================== ==============================================
Wrapper              Depth x width Count   Clocks              Use
==================== ============= ======= =================== ==============================================
mem_dual_clock       1024 x 18     64      cap write, core     history, even and odd bank of every column
                                           read
mem_dual_clock       1024 x 36     1       core write, usb     stream FIFO
                                           read
mem_simple_dual_port 512 x 24      64      core                compounding accumulator, one per line
mem_simple_dual_port 1024 x 18     33      core                RF frame store (32), mixer tables read copy
mem_simple_dual_port 4096 x 16     2       core                transmit table and its read copy
mem_simple_dual_port 2048 x 8      1       core                apodization table read copy
mem_simple_dual_port 1024 x 8      2       core                apodization table, left and right columns
mem_simple_dual_port 512 x 18      2       core                IQ mixer cosine and sine
mem_simple_dual_port 1024 x 54     4       core                trace buffer (removed with TRACE_TAPS = 0)
==================== ============= ======= =================== ==============================================

Clocks and resets from the top
------------------------------

The subsystem treats its clock domains as asynchronous to one another. Every
crossing is listed in the specification (Crossings), and for static timing the
routed delay into a synchronizer must stay within one period of the
destination clock, and into a held bus or a Gray pointer within one period of
the faster clock.

================== ====== ============== =================================================================
Port               Dir    Rate           What the top must give
================== ====== ============== =================================================================
osc_clock          in     31.25 MHz      the board oscillator, for the reset controller
ref_clock          in     31.25 MHz      phase-locked to the oscillator, its rising edges on the ADC
                                         sample instants
core_clock         in     50 MHz         the beamforming clock
usb_clock          in     60 MHz         edges tied to the bridge's own, because the usb pins are
                                         launched on it
fe_bit_clock[3:0]  in     187.5 MHz      each front end's bit clock from its pins, divided inside
power_on_reset     in     level          the configuration reset, active high, held until the clocks are
                                         stable (the FPGA holds it until its PLL has been locked for 128
                                         osc cycles). It alone clears NOMINAL_PHASE and the arrival
                                         references.
board_reset_n      in     level          the board reset pin, asynchronous
pll_lock           in     level          lock of the ref and core PLL, asynchronous
usb_pll_lock       in     level          lock of the usb PLL, asynchronous, holds the usb domain in reset
                                         while low
usb_clock_seen     in     usb            the bridge edge that began the last usb cycle was seen. Tie it
                                         high where the usb clock has no PLL.
usb_pll_reset      out    osc            restarts the usb PLL after a bridge clock stop
================== ====== ============== =================================================================

The reset controller makes every domain reset from these inputs, with
asynchronous assertion and synchronous release in each domain (specification,
Resets).

The FPGA top level also carries pin timing that the subsystem counts on, and a
chip top level must reproduce it:

* Every usb output (usb_data_out, usb_data_oe, the strobes) passes one
  register on usb_clock before its pin, so the subsystem drives each one cycle
  ahead of the edge it is meant for.
* usb_data_in and usb_rxf_n are sampled late in the bridge's cycle and then
  retimed to usb_clock. usb_txe_n reaches the subsystem 6.25 ns before the usb
  edge, unretimed. The bridge logic's round trip is built on this pipeline
  (``rtl/host_bridge.v``), and the FPGA timing budget, USB synchronous FIFO,
  gives its figures.
* pulser_trigger_next is registered on ref_clock at the pin, so the trigger
  rises at instant T itself.

Tests to reuse
--------------

=============================== =====================================================================
Test                            Use in the ASIC flow
=============================== =====================================================================
``tests/unit/capture``          builds the capture unit twice, with the silicon cells and with the
                                FPGA cells on the ECP5 models, and runs the whole testbench on both.
                                The silicon build is the test for a new set of library cells.
``tests/unit/fpga_mem``         compares a set of wrappers with the ``rtl/mem`` models under random
                                traffic at every RAM shape of the design. ``FPGA_MEM`` points it at
                                another folder, such as one with SRAM wrappers.
``tests/unit/control``,         unit testbenches of the registers, sequencer and reset controller,
``host_link``, ``spi``,         the host link, the SPI master, the trace unit and the pixel and frame
``trace``, ``pixel_pipeline``,  datapaths, on the silicon models only
``frame_backend``
``model/``                      the bit-exact model, which writes the case files that the
                                testbenches read (specification, Verification)
``sim/top``                     the top-level testbench. It drives ``fpga_top`` at its pins and
                                probes the usb PLL inside it, so it needs a top level with the same
                                ports to run against a chip netlist.
``tests/handoff``               the hand-off check below
=============================== =====================================================================

The receive aperture of release 1.1 is plain logic in the delay generator and
the channel datapath, so it adds no library cell, memory wrapper or port at
the subsystem boundary. Its tests are part of the sets above: the aperture
runs and planted faults of ``tests/unit/pixel_pipeline``, which exercise the
rule at its limits on the silicon models, and the top-level aperture set
(``make -C tests/top ci-aperture``), which compares every IQ word with the
model while the aperture registers change between frames and a front end is
lost and realigned.

Bridge flush (release 1.2)
--------------------------

Release 1.2 adds one output to ``beamformer``, ``usb_siwu_n``, the flush
strobe of the USB bridge (specification, Bridge flush). The rest of the
subsystem boundary is unchanged, and the change adds no library cell, memory
wrapper, clock or reset.

* The strobe comes from ``rtl/host_bridge.v``: a register decided on
  usb_clock, gated low while the bridge clock check holds the link halted,
  a 6-bit counter that keeps two strobes at least 60 cycles apart, and one
  flop that owes a strobe for bytes written since the last one. The port
  itself is therefore not a flop output. A chip top level must pass it
  through one register on usb_clock before its pin, as it does usb_wr_n and
  usb_rd_n; the FPGA top level has that register in the pin's I/O cell
  (``usb_siwu_n_q`` in ``fpga/fpga_top.v``). Without it the strobe reaches
  the pin one cycle early, and the rule that usb_wr_n is high at the strobe's
  edge and at the four before it no longer holds at the pin.
* After reset the port is high, and one strobe is owed from the end of each
  usb reset, so the first cycles after a usb reset may carry a strobe with
  nothing written.
* The bridge's pin rules for SIWU, the spacing of 60 cycles (1 us) and the
  flush time of 50 us are assumed figures of the FPGA timing budget, taken
  from no bridge measurement. The start procedure's quiets (100 us at the
  host, 300 us at the FPGA) and the host's 1 ms wait for LINK_READY were
  derived again against them and did not change. A chip that talks to
  another bridge, or a bridge measured to need more, must derive those
  figures again (specification, Bridge flush, and the FPGA timing budget,
  USB synchronous FIFO).
* Tests that cover the change and carry over to the ASIC flow: the host_link
  unit testbench, with planted faults siwu-high, flush-early, flush-halted,
  flush-between and flush-reset, each of which it must catch; the top-level
  test link_idle_flush, which times reads on an idle link against the
  bridge model's latency timer; and ``make -C tests/top siwu-bad``, a
  release item, which fails link_idle_flush on a copy with the strobe held
  high.
* Not run: the strobe against a real bridge. Its timing at the pin is met in
  the FPGA build only against the assumed bridge figures.

Hand-off check
--------------

``make -C tests/handoff`` runs in CI and checks three things:

* Every module in ``fpga/lib`` and ``fpga/mem`` has a silicon version of the
  same name in ``rtl/lib`` or ``rtl/mem``, with the same parameters and
  defaults. Their port names, directions, ranges and signedness must agree at
  the defaults and again with each integer parameter moved on its own.
* ``beamformer`` elaborates from ``rtl/``, ``rtl/lib`` and ``rtl/mem`` alone,
  at TRACE_TAPS 1 and 0.
* No file of the subsystem RTL instantiates an ECP5 cell, in any generate
  branch. The list of cells is read at run time from the cell library that
  yosys ships for the ECP5 and from the models in ``sim/ecp5``.

Yosys elaborates the modules and Verilator reads the simulation models. A
missing tool, library or folder fails the check. It also plants faults in
copies of the files (a renamed, widened or redirected port, a width written as
a constant, a changed parameter default, a missing silicon version, a DP16KD
in a memory model and an EHXPLLL in an unused generate branch) and fails
unless every one is caught. ``--fpga`` and ``--rtl`` point it at other
folders, so it can compare a set of silicon wrappers with the models in the
same way.

Limits
------

* The check compares ports, not behaviour. The behaviour of the FPGA cells and
  wrappers against the models is covered by the capture and fpga_mem unit
  testbenches only.
* The models of the synchronizers have no metastability, and lib_input_delay
  has no delay, so no simulation here shows their silicon timing.
* The usb pin pipeline and the bridge clock check are in the FPGA top level,
  not in the subsystem. A chip top level that changes them changes the host
  link's round trip.
