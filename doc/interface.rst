Saraburi-rca interface specification
====================================

This note gives what is seen at the ports and registers of the beamformer:
the FPGA pins, the host link with its commands, responses and packets, and the
register map. Word formats and the arithmetic behind the registers are in the
specification.

FPGA pins
---------

====================== ===== ======= ============ ==============================================
Signal                 Dir   Width   Standard     Function
====================== ===== ======= ============ ==============================================
osc_clock              in    1       LVCMOS33     31.25 MHz board oscillator, PLL input pin
reset_n                in    1       LVCMOS33     board reset, active low
fe_data_p/n[f][c]      in    4 x 8   LVDS         front end f, channel c, 12 bits DDR, MSB first
fe_frame_p/n[f]        in    4       LVDS         frame line, high for the first 6 bits of a word
fe_bit_clock_p/n[f]    in    4       LVDS         187.5 MHz bit clock, edges mid-bit
fe_spi_clock[f]        out   4       LVCMOS25     front-end SPI clock
fe_spi_select_n[f]     out   4       LVCMOS25     front-end SPI select
fe_spi_mosi[f]         out   4       LVCMOS25     front-end SPI data out
fe_spi_miso[f]         in    4       LVCMOS25     front-end SPI data in
fe_power_down[f]       out   4       LVCMOS25     front-end power-down
usb_clock              in    1       LVCMOS33     60 MHz from the bridge chip, usb PLL reference
usb_data[7:0]          inout 8       LVCMOS33     FIFO data
usb_rxf_n              in    1       LVCMOS33     host data available
usb_txe_n              in    1       LVCMOS33     room for data to the host
usb_rd_n               out   1       LVCMOS33     read strobe
usb_wr_n               out   1       LVCMOS33     write strobe
usb_oe_n               out   1       LVCMOS33     FPGA drives the data bus when high
usb_siwu_n             out   1       LVCMOS33     send immediate, strobed to flush the bridge
pulser_trigger         out   1       LVCMOS33     high for 8 ref cycles from instant T
pulser_enable          out   1       LVCMOS33     CONTROL.TRIGGER_ENABLE, up to 3 ref cycles late
status_led[1:0]        out   2       LVCMOS33     PLL lock, imaging
====================== ===== ======= ============ ==============================================

Host link
---------

The bridge chip runs the 245-style synchronous FIFO protocol on usb_clock.
The FPGA reads a byte on each rising edge where it holds usb_rd_n low and the
chip holds usb_rxf_n low, after asserting usb_oe_n for at least one cycle. It
writes a byte on each rising edge where it holds usb_wr_n low and the chip
holds usb_txe_n low. It can hold either strobe low on every edge, and a byte
refused at one edge is offered again at the next edge with usb_wr_n low, ahead
of any later byte. The FPGA samples usb_data, usb_rxf_n and usb_txe_n on a
second output of its usb PLL, 10.42 ns after its own usb clock edge and
6.25 ns before the next, and uses a byte only after it has seen the bridge
edge that made it (specification, Bridge clock stop). The pin rules are listed in
the specification, section Host link.

The bridge sends the host full USB packets of 512 bytes and holds a shorter
remainder until its latency timer expires, at least 1 ms, or until
usb_siwu_n is strobed. The FPGA strobes usb_siwu_n low for one usb cycle
whenever it has nothing more to send, no packet is open and every byte it has
written is in the bridge, so a response or LINK_READY on an idle link, the end of a frame and
the bytes cut by a sync all reach the host without waiting for the timer
(specification, Bridge flush).

Commands
~~~~~~~~

A command is 7 bytes: an opcode, a 16-bit register address and 32 bits of
data, all little-endian. A read carries data bytes that are ignored.

====== ====================== =======================================
Opcode Command                Response
====== ====================== =======================================
0x01   write register         status and the data written
0x02   read register          status and the data read
0xFF   no operation, 1 byte   none
other  discarded, 1 byte      none, STICKY.BAD_OPCODE set
====== ====================== =======================================

A host sends 0xFF bytes only inside address and data fields and in the sync
sequence, seven 0xFF bytes. No conformant command holds seven 0xFF bytes in a
row, so such a run can only come from the sync sequence. The FPGA counts runs
of 0xFF host bytes in every state and across command boundaries. The seventh
byte of a run is a sync, and the rest of the run is ignored, so a run of any
length is one sync. On a sync the FPGA:

* discards the command that holds bytes of the run, without executing or
  answering it,
* cuts the packet being sent and drops every response not yet sent, while the
  bytes already in its output stages to the bridge (at most five) still go
  out,
* discards host bytes and sends nothing until 18,000 usb cycles (300 us) have
  passed with no host byte and no byte written to the bridge, and then sends
  LINK_READY and returns to normal state.

A new sync during the quiet, or any other host byte, starts the quiet again.
The 0xFF run ends with the quiet, so a sync sequence sent after LINK_READY is
a new sync even if the host has sent nothing else since the last one.

A command whose last byte is 0xFF is held before it is executed, until a byte
other than 0xFF arrives, the run reaches seven (the command is then
discarded), or 60 usb cycles (1 us) have passed in which the bridge had no
byte for the FPGA (usb_rxf_n high). The 0xFF bytes taken during the hold are
no-operations. The sync sequence is the start of one host write, so its bytes
reach the bridge in one USB packet and arrive with no such gap.

After power-on and after a usb reset the FPGA is in hunt state. It discards
host bytes and sends nothing, and a sync starts the quiet as above. A host
starts, and restarts at any point of the stream, with this sequence:

1. Send the sync sequence as the first bytes of one write to the bridge.
2. Read and discard until no byte has arrived for 100 us.
3. The next packet is LINK_READY. If none arrives within 1 ms after the quiet,
   or the bytes after the quiet are not a LINK_READY header, start again at
   step 1.

After LINK_READY every command that the host had open before is void. Its
response, if one was sent, came before the quiet and was discarded. Registers
keep their values, so the host reads back or rewrites what it needs. Line
packets queued before the sync are dropped, and the first line packet after
LINK_READY has RESTART set. A DOMAIN_RESET write of the usb bit (which is not answered) and a board reset
also leave the link in hunt state, and the host then uses the same sequence.
A host that sends the sequence before such a reset has taken effect receives
no LINK_READY and starts again at step 1. The sequence relies on the flush
strobe: the bytes written before the sync reach the host at most 51.1 us after
the last of them, inside the host's 100 us quiet, and LINK_READY reaches the
host within 352 us of the end of that quiet (specification, Bridge flush).

Packets
~~~~~~~

Every packet from the FPGA starts with a 12-byte header.

====== ======== =========================================================
Byte   Field    Content
====== ======== =========================================================
0      SYNC     0xA5
1      TYPE     1 response, 2 line, 3 trace, 4 link ready
2-3    LENGTH   payload bytes that follow the header
4-7    WORD_A   by type, below
8-11   WORD_B   by type, below
====== ======== =========================================================

============ ========== ============================================================
Type         Word       Content
============ ========== ============================================================
response     WORD_A     [15:0] address, [23:16] status, [24] write
response     WORD_B     data read, or data written
line         WORD_A     frame number, from 0 after each reset of the core
line         WORD_B     [5:0] line, [7:6] decimation, [11:8] front ends masked,
                        [15:12] front ends lost during the frame, [16] RESTART,
                        [17] last line of the frame, [18] FLAGGED
trace        WORD_A     [15:0] dump index of the packet's first entry (the oldest entry
                        is 0), [18:16] probe point, [28:24] column, [31] last packet
                        of the dump
trace        WORD_B     [12:0] dump index of the trigger entry, [13] trigger seen,
                        [31:16] dumps completed since the core reset before this one,
                        modulo 65,536, where a dump is completed once the link has
                        handed the last byte of its last packet to the bridge
link ready   both       zero
============ ========== ============================================================

A line packet's payload is DEPTHS / 2^DECIMATION IQ words of 4 bytes, each
with I in bits [15:0] and Q in bits [31:16]. A trace packet's payload is up to
256 trace entries of 8 bytes, bits [31:0] of the entry first and then bits
[53:32] zero-extended, with the entry formats of the specification. Response status is 0 OK,
1 BAD_ADDRESS, 2 BUSY (table write refused), 3 READ_ONLY, 4 RESET (the core
was in reset or was reset while the command was open).

Register map
------------

Registers are 32 bits. Unused bits read as zero. The frame parameters from
0x0010 to 0x002F take effect at the start of the next frame.

======== ================ ===== ============ ==============================================
Address  Name             Type  Reset        Content
======== ================ ===== ============ ==============================================
0x0000   ID               RO    0x52430001   identification
0x0001   STATUS           RO    -            [0] SEQUENCER_IDLE, [1] READOUT_DRAINED,
                                             [2] TABLES_WRITABLE, [7:4] FE_ALIGNED,
                                             [11:8] FE_MASKED, [15:12] FE_CLOCK_PRESENT,
                                             [16] PLL_LOCK
0x0002   STICKY           RW1C  0            [3:0] FE_CLOCK_LOST, [7:4] FE_OFFSET_CHANGED,
                                             [11:8] FE_CHECK_ERROR, [12] REF_RESET,
                                             [13] TABLE_WRITE_REFUSED, [14] BAD_OPCODE
0x0003   CONTROL          RW    0            [0] RUN, [1] SINGLE (self-clearing),
                                             [7:4] FE_REALIGN (self-clearing),
                                             [8] TRIGGER_ENABLE
0x0004   DOMAIN_RESET     WO    0            [0] ref, [1] core, [2] usb, [7:4] cap0-3;
                                             reads as 0
0x0005   FRAME_COUNT      RO    0            frames completed since the last reset of the
                                             core
0x0007   TRIGGER_TIME     RO    0            T of the last trigger, the ref count at the
                                             rising edge of pulser_trigger; cleared by a
                                             core reset
0x0010   LINES            RW    64           1 to 64
0x0011   DEPTHS           RW    512          16 to 512, multiple of 16
0x0012   ANGLES           RW    8            1 to 8
0x0013   CAPTURE_LENGTH   RW    2048         16 to 2048, even
0x0014   DECIMATION       RW    0            0 to 3, decimation by 2^DECIMATION
0x0015   START_OFFSET     RW    0            u16, samples from T to history address 0
0x0016   DEPTH_START      RW    0            u15, 1/16 unit
0x0017   DEPTH_STEP       RW    32           u15, 1/16 unit
0x0018   LINE_START       RW    -1544        s16, 1/16 unit
0x0019   LINE_STEP        RW    49           s16, 1/16 unit
0x001A   COLUMN_PITCH     RW    98           u15, 1/16 unit, even
0x001B   TRIGGER_LEAD     RW    64           u16, ref cycles from request to T, at least 2
                                             (0 and 1 act as 2)
0x001C   ADC_LATENCY      RW    8            u8, samples, used from each front end's next
                                             alignment from the core (specification,
                                             Arrival reference) after the sequencer has
                                             copied it (while idle or at a frame start), so
                                             the host writes FE_REALIGN after a change
0x001D   FE_MASK          RW    0            [3:0] front ends masked by the host
0x001E   APERTURE_CONTROL RW    0x00002AAB   [14:0] APERTURE_SLOPE, u0.15, 1/(2F);
                                             [16] APERTURE_ENABLE
0x001F   APERTURE_MIN     RW    98           u15, 1/16 unit, least aperture half-width
0x0020+a ANGLE_WEIGHT     RW    255          u8, weight of angle a, a = 0 to 7
0x0028+f NOMINAL_PHASE    RW    3            0 to 5, sixths of a sample; reset only by the
                                             configuration reset (not by reset_n, a core
                                             reset or DOMAIN_RESET); a write invalidates the
                                             arrival reference of front end f
0x002C+f FE_OFFSET        RO    0            sample offset in use by front end f,
                                             ADC_LATENCY + 1 + k of its last accepted marker
0x0030   HISTORY_SELECT   RW    0            [4:0] column, [15:5] sample index
0x0031   HISTORY_DATA     RO    -            sample at HISTORY_SELECT, sign-extended
0x0040+h FIR_COEFF        RW    0            s18, h = 0 to 6, h6 the centre tap
0x0050   SPI_COMMAND      RW    0            [15:0] data, [22:16] front-end register address,
                                             [23] read, [25:24] front end; a write starts the
                                             transaction, refused with BUSY while SPI_BUSY
0x0051   SPI_STATUS       RO    0            [15:0] data of the last read, [16] SPI_BUSY
0x0052   SPI_POWER_DOWN   RW    0            [3:0] fe_power_down of each front end
0x0060   TRACE_CONTROL    WO    0            [0] ARM, [1] STOP, [2] FORCE, [3] DUMP; reads as 0
0x0061   TRACE_STATUS     RO    0            [2:0] state (0 IDLE, 1 ARMED, 2 TRIGGERED, 3 DONE,
                                             4 DUMPING), [3] TRIGGER_SEEN, [4] WRAPPED,
                                             [28:16] ENTRIES (0 to 4,096)
0x0062   TRACE_PROBE      RW    0            [2:0] probe point, [12:8] column
0x0063   TRACE_TRIGGER    RW    0            enables [0] frame, [1] angle, [2] line, [3] depth,
                                             [4] value, [5] flag; FLAGS [8] LOST,
                                             [9] CHECK_ERROR, [10] OFFSET_CHANGED,
                                             [11] REF_RESET, [12] CAPTURE_ABORTED
0x0064   TRACE_FRAME      RW    0            u32, frame number to match
0x0065   TRACE_POSITION   RW    0            [2:0] angle, [13:8] line, [24:16] depth
0x0066   TRACE_VALUE      RW    0            value to match
0x0067   TRACE_VALUE_MASK RW    0            bits of the value that are compared
0x0068   TRACE_POST       RW    2048         0 to 4,095, entries after the trigger
0x0069   TRACE_TRIGGER_AT RO    0            dump index of the trigger entry
0x1000   TRANSMIT_TABLE   RW    0            4,096 entries, angle x 512 + depth, u16
0x2000   APODIZATION      RW    0            2,048 entries, line x 32 + column, u8
0x2800   MIXER_COS        RW    0            512 entries by depth, s18
0x2A00   MIXER_SIN        RW    0            512 entries by depth, s18
======== ================ ===== ============ ==============================================

Writes to the tables and to FIR_COEFF are refused with BUSY unless
TABLES_WRITABLE is set. Writes to TRACE_PROBE through TRACE_POST are refused
with BUSY unless the trace is IDLE or DONE, and so are ARM outside IDLE and
DONE and DUMP outside DONE. HISTORY_DATA answers BUSY unless the sequencer is idle.
Reads of the tables return the stored value. The tables keep their contents
through every domain reset and the pin reset. FIR_COEFF returns to 0 with the
other registers. An address that is not listed answers BAD_ADDRESS.

A DOMAIN_RESET write is executed before the resets it requests take effect.
With the core bit set its own response is OK when it reached the usb side
before the core reset did and RESET otherwise, and either answer means the
core reset follows. Commands behind it that were already taken when the reset
came are answered RESET, and those that reach the core after the reset are
executed against the default registers (specification, Resets). A host that
sends nothing behind the write sees no RESET answer, so it learns of the reset
from the RESTART flag of the next line packet or by reading a register that
the reset returns to its default. A write of the usb bit is not answered
(Commands, above).

Requests that meet
------------------

=================================================== =====================================================
Case                                                Outcome
=================================================== =====================================================
Updates of one accumulator word in successive       Each lands once, in issue order, through the bypass.
cycles
Register write during a frame                       Frame parameters take effect at the next frame.
                                                    Table writes are refused with BUSY.
History readback while capturing                    Refused with BUSY. Readback is served only while
                                                    the sequencer is idle.
Response ready while a line packet is being sent    The response follows that packet, ahead of the next.
Core reset while a command is open                  The command is answered with RESET once. Its
                                                    remaining bytes are discarded.
Core reset while a line packet is being sent        The word being sent goes out whole, and the packet is
                                                    padded from the next word to its length with zeros.
                                                    The next line packet has RESTART set.
usb reset while a packet is being sent              The packet is abandoned. The host resynchronizes
                                                    with the sync sequence.
Host restart while a line packet is being sent      The packet is cut and abandoned. Lines queued in
                                                    the stream FIFO are dropped, later lines wait in
                                                    the frame store as under host back-pressure, and
                                                    the first line packet after LINK_READY has
                                                    RESTART set.
Host restart with a command partly sent             The sync bytes complete the command, which is held
                                                    and then discarded with the run. Nothing is
                                                    executed or answered.
Host restart with commands open                     A command already complete without a 0xFF last byte
                                                    is executed, and its response is dropped. The
                                                    host reads back what it needs after LINK_READY.
Host restart during a trace dump                    A dump whose last byte had not reached the bridge
                                                    is abandoned and not counted in WORD_B. One whose
                                                    last byte had, but which the host discards, is
                                                    counted. The trace stays DONE and can be dumped
                                                    again.
Sync sequence during the quiet                      The quiet starts again. One LINK_READY follows.
Write whose last byte is 0xFF, nothing after it     Executed 1 us after its last byte.
Line packet and trace packet both waiting           They are sent in turn, one whole packet each.
Trace dump while frames stream                      Each line packet waits for at most one trace
                                                    packet. A response waits for at most one packet.
Core reset or usb reset during a dump               The open trace packet is padded (core) or
                                                    abandoned (usb). After a usb reset the trace
                                                    stays DONE, can be dumped again, and the
                                                    abandoned dump is not counted in WORD_B.
SPI_COMMAND written while a transaction runs        Refused with BUSY; the running one completes.
Core reset during an SPI transaction                Select rises at once and the transaction is
                                                    cut short. SPI_COMMAND is accepted in the
                                                    first cycle after the reset ends.
Front-end clock loss during an SPI transaction      The transaction completes normally.
=================================================== =====================================================
