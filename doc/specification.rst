Saraburi-rca receive beamformer: specification
==============================================

Saraburi-rca captures the 32 receive columns of a row-column array at the full
ADC rate, beamforms each row-transmitted plane-wave angle by delay and sum with
time-of-flight correction, compounds up to eight angles in a line-buffer
accumulator and sends IQ frames of up to 64 lines by 512 depths to the host over
an 8-bit synchronous USB FIFO. This note is the engineering contract for the
subsystem RTL, the FPGA build on the LFE5U-85F (speed grade 7, CABGA554), the
bit-exact model and the testbenches. Ports, registers and packets are tabled in
the interface specification.

The subsystem RTL is written as for silicon. Clock dividers, clock gates,
synchronizers, input deserializers and input delays are library cells, and every
RAM sits behind a memory wrapper. The FPGA build supplies ECP5 versions of those
cells and wrappers and a top level with the pads and the PLL. Nothing else
differs between the two builds.

Units and conventions
---------------------

We keep one distance unit throughout the delay arithmetic: the distance sound
travels in one sample period, u = c / fs = 1540 m/s / 31.25 MHz = 49.28 um.
A one-way distance of d units therefore takes d sample periods, and the two-way
delay of a pixel on the axis of a column at depth z is 2z samples.

* Distances and delays are unsigned or signed fixed point with 4 fractional
  bits (1/16 unit, 3.08 um, or 2 ns of delay).
* Squares of distances carry 8 fractional bits.
* Samples are 12-bit two's complement. All other data words are two's
  complement unless a table says otherwise.
* ``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
  ``sat(n, x)`` clamps x to the range of an n-bit signed word.
* Multi-byte fields on the host link are little-endian.

Test probe profile
------------------

The capture holds 2,048 samples (65.5 us), which covers a two-way path of
2,048 units, or a depth of 1,024 units (5.05 cm). With 512 depth pixels the
default depth step is 2 units (98.6 um), so the beamformed RF along a line is
sampled every 4 ADC samples, at fs_rf = 7.8125 MHz.

We take a test probe with a centre frequency of 2.5 MHz and a -6 dB fractional
bandwidth of 60 %. Its band edge is 2.5 x 1.3 = 3.25 MHz, and the beamformed
RF needs fs_rf > 6.5 MHz, which the default step meets with 20 % margin. A
probe above about 3 MHz needs a smaller depth step and therefore a shallower
frame. The wavelength is 616 um, or 12.5 units.

The column pitch is 98/16 = 6.125 units (301.8 um, 0.49 wavelength), so the
32 columns span 9.7 mm. The 32 rows have the same pitch. The default grid has 64 lines at half the column pitch, centred on
the array. Plane waves are steered in elevation, across the rows, at up to
eight angles between -8 and +8 degrees. The imaging plane is the plane of the
array's centre row, so the transmit delay depends on depth and angle only.

Clocks
------

======== ============ ===================================================== ==========================================
Domain   Frequency    Source                                                Contents
======== ============ ===================================================== ==========================================
osc      31.25 MHz    board oscillator pin, before the PLL                  reset controller
ref      31.25 MHz    PLL CLKOP, also the PLL feedback                      sample-time counter, trigger, marker
core     50 MHz       PLL CLKOS                                             sequencer, registers, beamforming, readout
cap0-3   93.75 MHz    front-end bit clock (187.5 MHz) divided by 2          gearbox, word alignment, history write
usb      60 MHz       usb PLL CLKOP, locked to the bridge chip CLKOUT       bridge protocol, stream FIFO read side
======== ============ ===================================================== ==========================================

The PLL runs its VCO at 750 MHz. CLKOP divides by 24 and feeds back, so the
ref edges are phase-locked to the board oscillator and fall on the ADC sample
instants. CLKOS divides by 15 for the core clock. The 187.5 MHz bit clocks
drive only the input deserializers.

A second PLL takes the bridge's CLKOUT and runs its VCO at 720 MHz. CLKOP
divides by 12 and drives the usb domain through a global buffer, and the same
global net is the PLL's feedback. Its edges at the usb I/O registers are
thereby tied to the bridge's edges, and the outputs are launched on them.
CLKOS, also divided by 12 but 7.5 VCO cycles (10.42 ns) later, is
usb_sample_clock. It has a global buffer of its own and clocks only the
samples of usb_data, usb_rxf_n and usb_txe_n, on its rising edge, late in the
bridge's cycle where its outputs have settled. No pin register uses a falling
edge, so the PLL's duty cycle enters no pin path (FPGA timing budget, USB
synchronous FIFO). The samples pass to the usb clock with fixed phase, as
synchronous paths of 6.25 ns, and are retimed there.

The osc clock reaches the PLL on the dedicated route from its pin and the osc
domain through a global buffer of its own, the ninth global net. Only global
networks 0 to 7 can reach a PLL's feedback input, so the buffer of the usb
clock takes its network before the osc and sample clocks' buffers (FPGA timing
budget, USB synchronous FIFO), and the flow report fails if the usb PLL's
feedback is on another network or a buffer has none. An osc domain clocked
through the fabric instead failed nextpnr's hold check from the clock's skew
(design review, finding 22).

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously in that domain. The reset controller runs on the osc clock from
the configuration reset and the board reset pin (reset_n). The configuration
reset is the subsystem's power_on_reset input, which the FPGA holds from
configuration until its PLL has been locked for 128 osc cycles. The pin and
the configuration reset both assert every domain's reset and restart the
clock dividers, but only the configuration reset clears the nominal phases
and the arrival references of the front ends, so these survive the pin and
every domain reset. The controller can also assert any single domain's reset
for 32 osc cycles on a request from the DOMAIN_RESET register. It asserts a
capture domain's reset while that front end's clock is absent, and the usb
domain's reset while the usb PLL is unlocked and for 32 osc cycles after it
locks. The usb PLL keeps running for a while after the bridge clock stops, so
the host link also checks the bridge clock itself at every edge (Bridge clock
stop) and raises a stop level, which asserts the usb reset within three osc
cycles and holds it, and resets the usb PLL, for 32 osc cycles after the level
falls. The level counts only while the usb domain is out of reset, so a level
left over a usb reset cannot hold the PLL in reset and stop the clock that
would clear it.

Every crossing has a joint reset. The reset of each domain is synchronized into
its partner domains as a ready level, low while the domain is in reset and for
two cycles after. A sender waits for the far side's ready level before its
first request, and on the fall of that level it clears its own toggles,
pointers and packet state. No port accepts a transfer while the logic behind
it is in reset.

The clock-activity divider of each capture domain, and the clock divider
itself, are reset only by the pin and the configuration reset, so a returning
clock can be seen while the domain is held.

================ ===================================================================================
Reset alone      Effect on the other domains
================ ===================================================================================
ref              The sample count restarts. All four front ends realign, each against its own
                 last accepted marker. A trigger request in flight is cancelled and the angle
                 is captured again. The frame is flagged (header bit FLAGGED).
core             The frame in progress is lost. The usb side answers any command already taken
                 with status RESET, discards the rest of a command being received, pads an open
                 stream packet to its length with zeros and drops the stream FIFO contents. The
                 next line packet carries RESTART. Registers return to their defaults, except the
                 nominal phases and the arrival references, which only the configuration reset
                 clears. Every front end realigns against its held reference.
capN             That front end is masked until it realigns, with its LOST bit set in the frame
                 in progress, and unmasked at the next frame boundary. The other 24 channels
                 keep imaging.
usb              The usb side enters hunt state and discards host bytes until a sync and the
                 quiet after it (Host link, Sync, hold and quiet). The core sees the stream FIFO read side go away, drops the open line,
                 and restarts with RESTART at the next line. Commands in the core complete, but
                 their responses are dropped. It is asserted by a DOMAIN_RESET request, by the
                 usb PLL's lock falling and by a failed bridge clock check, and no host byte
                 read and no byte written at an edge after the bridge clock stopped is used.
pin (reset_n)    Every domain is reset, with the effects of all the rows above together, and the
                 capture clock dividers restart. The nominal phases and the arrival references
                 are kept, so every front end realigns against its held reference.
configuration    As the pin, and the nominal phases return to 3 and the arrival references are
                 cleared, so the next alignment of every front end uses the nominal rule.
================ ===================================================================================

Crossings
---------

================ ======================================= ===========================================
From, to         What                                    Method and joint reset
================ ======================================= ===========================================
cap, core        history samples                         dual-clock RAM; the core reads only after
                                                         capture_done
core, ref        trigger request, TRIGGER_LEAD           toggle handshake with TRIGGER_LEAD on a held
                                                         bus; cancelled by either reset
ref, core        trigger time T, trigger sent            toggle handshake with held bus
ref, cap         trigger time T                          request and acknowledge toggles with a held
                                                         bus; T arrives before the capture's first
                                                         sample (Trigger)
ref, cap         marker with the full ref count          marker sampled on both capture edges,
                                                         count on a held bus; the falling-edge
                                                         synchronizer has a reset synchronizer of
                                                         its own on the falling edge, fed by the
                                                         capture reset's osc level and the ref
                                                         reset, so that no release into it is a
                                                         half-cycle path
core, cap        enable, realign, static parameters,     synchronized levels; parameters held while
                 arrival reference                       the capture is idle, the reference while
                                                         align_enable is high
cap, core        done, aligned, offset, arrival, errors  synchronized levels and toggles; offset and
                                                         arrival on a held bus, taken when aligned
                                                         rises and at each toggle of an accepted
                                                         marker, at most one a marker interval; a
                                                         capture reset clears the toggles on both
                                                         sides
cap, core        clock activity                          toggle divided by 16, reset by the pin and the
                                                         configuration reset only, synchronized in core
osc, all         domain resets                           asynchronous assert, synchronous release in
                                                         each domain
usb, core        register requests and responses         toggle handshake with held bus; ready
                                                         levels both ways
core, usb        stream words                            dual-clock FIFO with Gray pointers; flushed
                                                         on a reset of either side
cap, core        trace entries (CAPTURE_WORDS)           16-entry FIFO of flops with Gray pointers,
                                                         an entry read only after its write pointer
                                                         has crossed; both pointers cleared by
                                                         either side's reset
core, cap        trace column select                     synchronized level, changed only while the
                                                         trace is not recording; a core reset stops
                                                         the trace before it clears the column
core, ref        pulser enable (CONTROL.TRIGGER_ENABLE)  synchronized level, up to 3 ref cycles late;
                                                         the core reset clears the register and the
                                                         ref reset the synchronizer, so either
                                                         holds the pin low
PLL lock, osc    lock of the PLL and the usb PLL         asynchronous, synchronized in osc; a domain
                                                         reset is released 32 osc cycles after lock
PLL lock, core   lock status                             asynchronous, synchronized in core for the
                                                         status register
osc, usb         usb domain reset, usb PLL lock          asynchronous assert, synchronous release in
                                                         usb; held while the usb PLL is unlocked
usb sample, usb  usb input samples                       outputs of one PLL with fixed phase; any
                                                         logic within 6.25 ns less the allowances
bridge, sample   bridge clock toggle                     the usb PLL's reference and its output;
                                                         sampled 9.47 ns or more after the pad edge,
                                                         less the allowance
usb, osc         bridge clock stop level                 synchronized level, cleared only by the usb
                                                         reset
================ ======================================= ===========================================

The FPGA top level also synchronizes the PLL lock in osc for its power-on
count. The crossing check of the routed design matches every crossing to a
row of this table by its class and by the synchronizer, RAM or reset
synchronizer it lands on. The routed delay into a synchronizer or a reset
synchronizer is bounded by one period of the destination clock, and into a
held bus or a Gray pointer by one period of the faster clock. A path between
two outputs of the usb PLL is bounded by the time from its launching edge to
the next capturing edge, less 0.4 ns for the difference between their global
branches and 0.4 ns of setup, and the bridge clock toggle by the earliest
sampling edge after the pad's edge, less 0.4 ns of setup. The PLL lock
is asynchronous and has no bound.

Sample-time base and sample zero
--------------------------------

Every ADC samples on the board oscillator, so a sample index names the same
instant in every channel. The ref domain keeps a 32-bit free-running sample
count C, one per ref cycle. Sample instant C is the ref rising edge at which
the count takes the value C.

Trigger
~~~~~~~

For each angle the sequencer requests a trigger (core to ref handshake). The
ref domain chooses T = C + TRIGGER_LEAD, sends T to every capture domain
(ref to cap request and acknowledge toggles with T on a held bus) and drives
the pulser trigger pin high for 8 ref cycles from instant T. It returns T to
the core once every capture domain has answered and the pulse has ended, and
a request that comes earlier waits, so no request replaces an armed pulse.
The least TRIGGER_LEAD is given in its register row (interface specification,
Register map). The capture domains need no longer lead, because T reaches them
before the first sample of the capture, which comes only after the converter
latency and the assembly of its word. A testbench assertion checks this in
every capture domain.

History address i of every column holds the ADC sample taken at instant
T + START_OFFSET + i, for i from 0 to CAPTURE_LENGTH - 1.

The core keeps the last T returned in the read-only register TRIGGER_TIME,
which gives the host the origin of the ref count: the pulser pin rises at the
ref edge at which C equals TRIGGER_TIME, so count C names the sample taken
C - TRIGGER_TIME samples after that edge. Since T comes back after its pulse,
TRIGGER_TIME names a pulse that was sent. A ref reset also restarts C, and TRIGGER_TIME refers to the old count until
the next trigger. A core reset clears it to 0.

Labelling samples in the capture domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A front end sends the sample taken at instant m as 12 bits, MSB first, two
bits per bit-clock period on both edges. Its first bit starts at the pin at
time (m + ADC_LATENCY) x 32 ns + s, where ADC_LATENCY is the converter's
pipeline latency in samples (register, default 8) and s is the transport skew
of that front end, from 0 to 32 ns and drifting slowly. The frame line of each
front end is high during the first six bits of every sample and low during the
last six. The bit clock edges fall in the middle of each bit.

Each capture domain counts its words, one every three cap cycles, and must
label each word with its sample instant m. It does so at every alignment by
placing a marker from the ref domain:

1. The ref domain toggles the marker at every instant B that is a multiple of
   64, and holds B on a bus beside it until the next toggle.
2. The capture domain samples the marker through two synchronizers, one on the
   rising and one on the falling edge of its clock. The two results of a cycle
   form a 4-bit chunk beside that cycle's deserializer word (bits 0 and 1 the
   rising sample, bits 2 and 3 the falling one) and pass through the same
   gearbox as the data and the frame line. Every 12-bit word therefore has a
   12-bit marker word lined up bit for bit with its pin-referenced bits.
3. Word alignment looks for the frame pattern 1111_1100_0000 at one of four
   offsets and confirms it on eight more words.
4. The arrival position q (0 to 11, the word's first bit is 0) is the first
   marker bit that differs from the last bit of the previous marker word, and
   the phase is p = q >> 1 in sixths of a sample. Both divider restart phases
   sample at the same edges, so q does not depend on the restart phase.
5. The word holding the arrival is given the instant B - ADC_LATENCY - 1 - k,
   where k is the word shift. Measured from the start of the word given
   B - ADC_LATENCY - 1, the arrival then lies at u = q - 12k bit positions.
   Unlike q, u does not wrap at a word edge: it falls by one position for
   every 2.67 ns of added skew. k is chosen against a reference arrival, a
   position r and a shift j (u_ref = r - 12j): k = j + 1 if q >= r + 6,
   k = j - 1 if q < r - 6 and k = j otherwise. This puts u nearest to
   u_ref, from u_ref - 6 to u_ref + 5.
6. The count is loaded at the fourth successive marker that shows the same q.
   A marker that lies between two edges, or a clock divider that restarts in
   the other phase, cannot move the count by a sample.

An alignment without a valid arrival reference (next section) takes the
nominal phase P as its reference (r = 2P, j = 0), with P from the register
NOMINAL_PHASE (one per front end, 0 to 5, default 3, reset only by the
configuration reset). This nominal rule is k = +1 if q >= 2P + 6, -1 if
q < 2P - 6 and 0 otherwise, which picks the word whose first bit started
nearest to P sixths of a sample before the arrival, taken at the centre of
bit q, so ties cannot occur. Because the arrival includes the synchronizer
delay, the window of skews that a given P labels correctly is not centred on
P. With P = 3 the capture testbench's sweep labels every word correctly for
skews from 4.7 ns to 32 ns and one sample off below 4.7 ns.

The first alignment after the configuration reset uses P = 3, before the
host can write NOMINAL_PHASE. The host brings a front end up for the board's
skew by writing NOMINAL_PHASE and then FE_REALIGN for that front end. The
write invalidates the reference, so the realignment uses the nominal rule
with the new P. Later alignments follow the arrival, and P enters them only
through the offset check.

Arrival reference
~~~~~~~~~~~~~~~~~

Sample zero must stay at the same history address relative to the trigger
across resets and realignments, because a front end one sample off defocuses
the image with no other sign. The reference therefore follows the arrival.
The marker that completes an alignment, and every later marker that passes
its check, is accepted, and its q and k become the capture domain's reference
for the next marker. The capture domain sends q and the offset
ADC_LATENCY + 1 + k of each accepted marker to the core. While a front end is
aligned and not flagged, the core copies q and k of each accepted marker into
its reference, registers cleared only by the configuration reset, with k in 8
bits of two's complement (the skew range of 0 to 32 ns needs -2 to +2).
FE_OFFSET reads the offset in use, ADC_LATENCY + 1 + k of the last accepted
marker, which moves by one when the arrival crosses a word edge, with the
sample zero address unchanged.

The reference of a front end becomes valid when an alignment by the nominal
rule is accepted, and stays valid until the configuration reset or a write of
NOMINAL_PHASE for that front end, whether or not the value changes. After
such a write the front end stays aligned and its reference keeps following the
markers, but its next alignment from the core uses the nominal rule. A
nominal alignment does not make the reference valid if NOMINAL_PHASE differs,
when it is accepted, from the P that it latched.

Each time the core raises align_enable (after the configuration reset, the
pin, a reset of the core or of that capture domain, a clock loss, a check
error or FE_REALIGN), it latches P and passes a reference to the capture
domain: the held one if it is valid, otherwise the nominal phase. FE_REALIGN
keeps a valid reference, except for a front end flagged by the offset check
below, which it realigns by the nominal rule. A realignment after a ref reset
keeps the capture domain's own reference.

Word edges
~~~~~~~~~~

The capture domain samples the marker at the centre of every other bit. With
the bit clock as sent (rising in the middle of bit 0) these are the even bits
of each word, and with the bit clock inverted against the data, as after a
dropped edge, the odd ones. Let d be the delay from the ref edge of instant B
to the marker's arrival at the synchronizers. The arrival then lies
32 ns + d - s after the start of the word given B - ADC_LATENCY - 1, and it is
taken at the first sampling edge after it. It passes from one word to the
next where it meets the last sampling edge of a word, the centre of bit 10
(as sent) or of bit 11 (inverted). This happens at the word edge

* e = 32 ns + d - 10.5 x 2.67 ns = 4.0 ns + d with the bit clock as sent,
* e = 32 ns + d - 11.5 x 2.67 ns = 1.33 ns + d with it inverted,

and again every 32 ns above it. A front end that labels its samples
correctly reads

    FE_OFFSET = ADC_LATENCY + 1 + floor((s - e) / 32 ns),

so FE_OFFSET steps up by one at s = e and at s = e + 32 ns, whatever
NOMINAL_PHASE is. At s = e itself the arrival meets a sampling edge, and
either value can be read with the same labels. The nominal phase P decides
only whether the first alignment labels correctly. The nominal rule's window
is the 32 ns of skew from e + (3 - P) x 5.33 ns, so with P = 3 its edges are
the word edges. A front end aligned by the nominal rule outside its window
keeps an FE_OFFSET, and a sample zero, one off, and its FE_OFFSET steps at the
same skews. Inverting the bit clock moves every edge, and the window, down by
2.67 ns, so at a fixed skew between the two polarities' edges it moves
FE_OFFSET by one with sample zero in place.

The testbenches check these figures (ADC_LATENCY 8 in both):

===================================== ========= ============== ============== ==================
Testbench                             d         e, as sent     e, inverted    FE_OFFSET
===================================== ========= ============== ============== ==================
top level (NOMINAL_PHASE 3)           0         4.00, 36.00 ns 1.33, 33.33 ns 8 below e, 9 from
                                                                              e, 10 from e + 32
capture unit (marker routed 0.71 ns)  0.71 ns   4.71 ns        2.04 ns        8 below e, 9 from e
===================================== ========= ============== ============== ==================

In the top level the marker reaches the synchronizers at the ref edge,
because the PLL model has no insertion delay, and the front-end model rounds
the bit times to 1 ps, which puts its edges at 4.001 and 1.334 ns. On the
board d is the ref clock's insertion delay and the route to the
synchronizers, and the skew at which FE_OFFSET steps gives the edge.

Offset check
~~~~~~~~~~~~

An alignment that uses a held reference is checked. Its measured move is
d = u - u_ref, in bit positions, against the core's reference, and k_P is the
word shift that the nominal rule, with the latched P, gives for the same q.

=============== ================================================
abs(d)          Result
=============== ================================================
0 to 3          accepted
4 or 5          accepted if k = k_P, otherwise ambiguous
6               ambiguous
=============== ================================================

An ambiguous front end:

* sets its bit of STICKY.FE_OFFSET_CHANGED,
* is treated as lost at once: masked, and its bit set in the LOST field of
  the header of the frame in progress,
* stays masked in later frames, with its reference unchanged, until the host
  writes FE_REALIGN. The realignment that follows uses the nominal rule, and
  its arrival becomes the reference. A reset of the core or the pin clears
  the flag, and the next alignment is checked again against the held
  reference.

An alignment by the nominal rule is not checked. The capture domain samples
the marker every 2 positions, so a measured position lies up to 2 positions
after the true arrival, and d with the right k lies within 2 positions of the
true move (one position is 2.67 ns). The capture domain keeps d from -6 to
+5, so a measured move outside that range is taken for one 12 positions the
other way, with the wrong k. That needs a true move of more than 10.7 ns, and
it is flagged unless d then lands in a row that is accepted, which needs more
than 13.3 ns. The check therefore gives:

==================== ===================================================================
True move            Result
==================== ===================================================================
under 5.3 ns         labelled correctly
5.3 to 13.3 ns       labelled correctly, or flagged where the skew has left the nominal
                     window or the measured move reaches half a word
13.3 to 18.7 ns      labelled correctly or flagged inside the nominal window; outside it,
                     may come back one sample off with no flag
over 18.7 ns         may come back one sample off with no flag
==================== ===================================================================

A silent slip thus needs either a move of more than 13.3 ns to a skew outside
the nominal window, or a move of more than 18.7 ns. While the bit clock keeps
its polarity against the data, q keeps its parity and d is even, so these
limits are 16 ns and 21.3 ns. The skew is assumed to move by less than 5.3 ns
between the last accepted marker and a realignment.

After alignment every marker is checked: its word's label must equal
B - ADC_LATENCY - 1 - k with k chosen by the rule above against the previous
accepted marker, a marker must come within 66 words of the last one, and
every word of the frame line must match its pattern. The running count is
exact while the domain stays aligned, so a skew that drifts across a word
edge moves k and passes. A mismatch, from a gap in the bit clock too short
for the activity monitor or from a slipped word, is handled as a clock loss.

Front-end loss and realignment
------------------------------

A toggle divided by 16 from each cap clock, run on power-on reset only, is
synchronized into the core. The core takes a clock as present after 64 toggles
with no gap longer than 1 us, and as lost after a gap of 1 us. When a clock is
lost the core masks that front end's eight channels at once, sets its sticky
flag, marks the frame header (LOST) and holds the capture domain in reset. When
the clock returns the core stops the edge clock, resets the clock divider,
restarts the edge clock, releases the domain and waits for word alignment and
then sample alignment, with no host access. The channels are unmasked at the
next frame boundary, so every angle of a frame uses one set of channels. A
clock that has not been present since the last reset of the core leaves its
front end masked, with no FE_CLOCK_LOST and no LOST bit.

Banked history
--------------

Each column has an even bank and an odd bank, each a dual-clock 1K x 18 RAM.
Sample i is written to bank i mod 2 at address i >> 1, sign-extended to 18
bits. The write port is in the capture domain and the read port in the core.
The core reads a capture only after every unmasked front end has reported the
capture done.

A slip shows only at the next marker check, up to 64 samples after it
happens. A front end therefore reports its capture done only when the first
marker check after its last sample is written has passed. That check covers
every word up to the marker's own, so the report comes up to one marker
interval (64 samples, 2.05 us), plus a few cycles of synchronizer delay, after
the last sample has left the front end. If that check, or a frame-line
check before it, fails, the front end is handled as a clock loss before
capture_done: its eight channels are masked for the pass, its bit of
STICKY.FE_CHECK_ERROR is set, and its bit is set in the LOST field of the
frame header. LOST is used rather than FLAGGED because it names the front end
whose channels are missing from the data, while FLAGGED marks an event of the
whole frame (a ref reset) after which every channel is still used.

Delay generator
---------------

The sequencer issues one pixel per core clock, line by line, with depth
ascending within a line and lines ascending within a pass. For pixel (line l,
depth k) of angle a and column j:

==================== ======================================== ===========================
Quantity             Definition                               Format
==================== ======================================== ===========================
z                    DEPTH_START + k x DEPTH_STEP             u15.4 range, 1/16 unit
x_line               LINE_START + l x LINE_STEP               signed, 1/16 unit
x_col                (2j - 31) x COLUMN_PITCH / 2             signed, 1/16 unit
dx                   x_line - x_col                           signed, 1/16 unit
Z2, X2               z x z, dx x dx                           unsigned, 1/256 unit
R                    floor(sqrt(Z2 + X2))                     u16, 1/16 unit
TX                   TRANSMIT_TABLE[a][k]                     u16, 1/16 sample
D                    TX + R                                   u17, 1/16 sample
n, f                 D >> 4, D & 15                           u13, u4
==================== ======================================== ===========================

COLUMN_PITCH is even, so x_col is exact. A column contributes to the pixel
only when z < 2^15, abs(dx) < 2^15, n + 1 < CAPTURE_LENGTH and its front end is
not masked. Otherwise its product below is zero.

The hardware forms Z2 and X2 by exact integer recurrences and one square root
per column by digit recurrence. Any method is allowed that gives exactly the
values above. The transmit table is loaded by the host. The rows fire so that
the outermost row on the leading side fires at history address 0 (with
START_OFFSET at 0), so the wave crosses the centre row at t0 = 15.5 x 6.125 x
abs(sin(theta)) units after it. For angle theta the model writes
TX = floor(16 x (z cos(theta) + t0) + 1/2), with z in units.

The recurrences step once per issued pixel, so they hold only in the issue
order: every pass starts at line 0 depth 0, each line and each depth follows
the last by one, and a line has at least 16 depths, which the column sweep
needs. In simulation the delay generator counts every break of that order and
prints an error line, which fails the run.

Receive aperture
----------------

With APERTURE_ENABLE set, each pixel is formed by the columns within a
half-width a(z) of its line, so the aperture opens with depth at a constant
F-number until it covers the array. APERTURE_SLOPE holds 1/(2F) and
APERTURE_MIN holds the half-width at the shallowest depths. For pixel (line l,
depth k) and column j, with z and dx_j as the delay generator forms them:

==================== ======================================== ===========================
Quantity             Definition                               Format
==================== ======================================== ===========================
P                    z x APERTURE_SLOPE                       u30, 2^-19 unit
a                    max(APERTURE_MIN, P >> 15)               u15, 1/16 unit
inside_j             abs(dx_j) < 2^15 and abs(dx_j) <= a      bit
o(j)                 j - 1 if dx_j >= 0, else j + 1           column index
edge_j               inside_j and not inside_o(j)             bit
W'                   W >> 1 if edge_j, else W                 u8
==================== ======================================== ===========================

APERTURE_SLOPE is u0.15, so the host writes round(2^14 / F), which is 16,384
at F = 1, 10,923 at F = 1.5 and 8,192 at F = 2. F below about 0.5 cannot be
set. P >> 15 is the floor of z / (2F), and because abs(dx_j) is an integer,
abs(dx_j) <= floor(P / 2^15) holds exactly when abs(dx_j) <= P / 2^15.

The rule adds two conditions to those of the delay generator:

* A column contributes only when inside_j is set. A column outside gives a
  zero product through the same path as a delay outside the capture.
* The interpolated value of an inside column is multiplied by W' in place of
  W, so p = (v x W') >>> 4. The outermost inside column on each side of the
  line is an edge column and takes half its weight, a one-column taper that
  lowers the ripple of a hard aperture boundary.

o(j) is the neighbour one pitch further from the line. Beyond each end of
the array the rule uses a virtual column, j = -1 and j = 32, at x_col = (2j -
31) x COLUMN_PITCH / 2, compared like a real one. An end column is therefore
an edge column until the aperture reaches one pitch past the end of the
array. A column exactly under the line (dx_j = 0) has both neighbours at
abs(dx) = COLUMN_PITCH, so its edge bit is the same whichever side it is
counted on.

inside_j and edge_j depend on the geometry alone. A masked front end, a
delay beyond the capture or z >= 2^15 clears the column's product but does
not make the column outside for its neighbours' edge bits. A front end lost
inside the aperture is then a gap, not an edge: the other columns keep their
weights, so the image of the remaining 24 channels is the same as before the
loss less the lost channels' products, and the taper stays where the
aperture ends.

With APERTURE_ENABLE clear, every column is inside and no column is an edge,
so the image is that of the rule without the aperture, bit for bit. The same
holds with the enable set when a reaches past both virtual columns on every
line. A pixel with no column inside has a zero channel sum. APERTURE_SLOPE,
APERTURE_MIN and APERTURE_ENABLE are frame parameters and take effect at the
next frame start, like the other frame parameters.

The delay generator forms P by an exact recurrence beside z: it starts each
line from DEPTH_START x APERTURE_SLOPE and adds DEPTH_STEP x APERTURE_SLOPE
per pixel, and both products are formed once per pass. P is kept modulo 2^30
with a flag that is set once it reaches 2^30, which happens only at z >= 2^15.
From then on a is held at 2^15 - 1, so inside_j and edge_j keep their exact
values at every depth. The column sweep writes abs(dx_j) and the sign of dx_j
into the shadows beside X2, with abs(dx) of the two virtual columns, so they
change at the same line boundary as the squares. One compare per column and
per virtual column gives inside_j where the depth and lateral terms meet.
inside_j clears the column's tag, and edge_j rides the square root's tag and
the column's pipeline to the apodization stage, where it shifts W right by
one. The trace's column-valid bit shows the tag after the aperture.

Interpolation and apodization
-----------------------------

Each column reads s0 = sample n and s1 = sample n + 1 in one cycle, one from
each bank. With W the apodization weight APODIZATION[l][j] (u8, weight W/256):

* v = 16 x s0 + f x (s1 - s0), a 17-bit value in 1/16 of a sample LSB;
* p = (v x W) >>> 4, a 21-bit signed product;
* the channel sum S is the sum of the 32 products, 26 bits signed.

Compounding accumulator
-----------------------

Each angle has a weight G (ANGLE_WEIGHT, u8, weight G/256). The accumulator
word of pixel (l, k) is 24 bits signed and after angle a of a frame holds

* A = t on the first angle and A = A + t on the others, where
  t = (S x G) >>> 12.

The magnitude of t is below 2^20, so eight angles cannot overflow 24 bits and
the loop needs no saturation. On the last angle the sum is not written back.
It is rounded into the RF frame store as r = sat(18, (A + 32) >>> 6).

The accumulator holds one line per 512 x 36 RAM. Its read-modify-write loop
issues the read in the cycle an update arrives, adds two cycles later and
writes the sum in the third cycle. Three bypass registers hold the sums of the
three previous updates with their addresses. An update takes the youngest
bypassed sum whose address matches, and the RAM data otherwise, so updates of
one word may arrive in any cycles, back to back included, without a stall.

RF frame store and line interlock
---------------------------------

The frame store holds one frame of 64 x 512 words of 18 bits. The last pass of
a frame writes it, and the readout reads it line by line. A line busy bit per
line is set when the last pass writes the line's first pixel and cleared when
the readout has read the line's last pixel. The sequencer issues the first
pixel of line l of a last pass only when line l is not busy, and the first
pixel of a last pass only after the previous frame's frame_done. A host that stops
reading therefore stalls the pipeline head and loses nothing.

How far the pipeline runs on after the host stops follows from the stream FIFO
and the frame store. Take a host that stops while it receives line r of frame
R, with L = LINES, A = ANGLES and W = DEPTHS / 2^DECIMATION + 3 words in a line
packet.

* A line packet starts only when the stream FIFO has room for all W of its
  words, and the read side of the host link holds at most five words outside
  the FIFO's 1,024 (three gathered header words, the head and the fetch
  register). After line r at most n = floor(1,029 / W) more lines can leave the
  frame store, so at most r + 1 + n lines are read, counted from line 0 of
  frame R.
* The last pass of a frame writes line l only after line l of the frame before
  it has been read, and a frame starts only after the previous frame_done.
  Frame R + j can therefore complete only when jL of those lines have been
  read, and at most m = floor((r + 1 + n) / L) frames after R complete.
* Every pass fires its trigger before it issues, and only a last pass waits on
  a busy line. The frame after those m fires all A of its triggers and then
  stalls in its last pass.

From the first trigger of frame R + 1, at most (m + 1) x A triggers come before
the host reads again, and no frame beyond R + m + 1 starts. At full size (64 x
512, eight angles, no decimation) W = 515 and n = 1, so m = 0 unless the host
stops in one of the last two lines. The next frame's eight triggers are then
the most, and its last pass stalls at line r + 2 or earlier. The short case
of the CI set (4 x 32, two angles) has W = 35 and n = 29, so m is 7 or 8 and at
most 16 or 18 triggers follow frame R. A trace packet in the FIFO only lowers
these counts.

When the last pixel of a frame's last pass has been written, the frame's
readout parameters (frame number, LINES, DEPTHS, DECIMATION and the header
flags) are pushed into a two-entry queue. The readout takes the next entry only
after the last line of its current frame has left, so a smaller next frame
cannot change the size or flags of the frame being read.

Accumulator pipeline model
--------------------------

A Murphi model in formal/murphi checks the compounding accumulator, the RF frame
store, the line busy bits and the readout queue cycle by cycle. One rule firing
is one core cycle. The sequencer, the accumulator read-modify-write loop, the
frame store writes, the queue and the readout all advance in that firing. The
model is checked with rumur by ``make model``. A run passes only when the
verifier finishes within 300 s and prints "No error found".

The sequencer issues frames without end. Each frame's LINES (1 or 2), DEPTHS
(1 or 2) and ANGLES (1 to 3) are chosen freely when its first pixel is issued,
and shadowed for the whole frame. Issue may pause in any cycle. The first pixel
of line l of a last pass waits while line_busy[l] is set. FRAME_GAP idle cycles
separate the last pixel of one frame from the first pixel of the next. They
stand for the capture. Passes within a frame may follow each other with no gap.

An update reaches the accumulator LATENCY cycles after issue. The model is
checked with LATENCY 1 and with LATENCY 0. For an update arriving in cycle c:

========= ===================================================================
Cycle     Action
========= ===================================================================
c         RAM read address presented, for every update, first angle included
c+1       RAM data valid and captured
c+2       operand chosen from bypass registers 1, 2, 3 (youngest match first)
          or the captured RAM data, then added. The first angle takes its term
          alone
c+3       write register (bypass register 1) writes the accumulator, or on the
          last angle the frame store. Rounding is taken as the identity
========= ===================================================================

The bypass registers advance every cycle and are empty after an idle cycle.
An update that arrives three cycles after another update of its word reads the
word in the cycle that update writes it. That read returns a distinct junk
value, and the adder asserts that it never uses junk.

Each update (frame f, angle a, line l, depth k) is the term 2^a tagged with
(f, l, k). A word holds a tagged sum. Adding a term of another pixel or frame,
or a term already present, gives a Bad value. A ghost table of frame shapes
gives the expected values. To reach back-to-back and near-back-to-back updates
of one word at this size, the sequencer may also scan a frame pixel-major as a
test mode, issuing all angles of one pixel in a run with free pauses between
them. Frames of one pixel, scanned pass-major, reach the same cases.

The model checks that every accumulator write holds exactly the terms of its
own pixel and frame, that every frame store write holds all ANGLES terms, that
the adder never uses read-during-write data, that the readout sees its own
frame's compounded value at every pixel, that no last pass writes a busy line,
that frame_done comes once per frame, in order, with that frame's number and
size, and that the queue never overflows. It also checks for deadlock and that
the readout can always still finish a frame. Fourteen cover properties must
each be hit, among them updates of one word in successive cycles and with gaps
of 1 and 2, bypass over junk, a stall on a busy line, two frames queued and a
smaller frame queued behind a larger one.

============================================ ============ ========= =======
Configuration                                States       Time      Result
============================================ ============ ========= =======
LATENCY 1, FRAME_GAP 4 (default)             1,252,687    24-36 s   pass
LATENCY 0, FRAME_GAP 3                       769,416      13 s      pass
last pass waits for frame_done, FRAME_GAP 0  3,074,491    59 s      pass
============================================ ============ ========= =======

Findings
~~~~~~~~

The bypass network as specified is correct for every gap: three registers
counting the write register, youngest match first, with the last-angle sum
passing through them too.

The line interlock and the queue push act at the write, L + 3 cycles after
issue, while the busy check and the frame_info change act at issue. The model
fails when the next frame's last pass starts L + 2 cycles or less after the
previous one's last pixel. We therefore added the rule that the sequencer
issues the first pixel of a last pass only after the previous frame's
frame_done, which the model passes with no gap at all. The sequencer meets it
by starting a frame only after the previous frame's frame_done.

Decisions
~~~~~~~~~

* The write register is the first of the three bypass registers, and all three
  advance every cycle.
* The operand is chosen in the add cycle. Every update reads the RAM and the
  first angle ignores the data.
* The last-angle sum passes through the bypass registers. This is harmless,
  because the next update of that word is always a first angle.
* The frame store is written in c+3, the same cycle as the accumulator write.
  The busy set and the queue push happen at that edge.
* line_busy is a register, so the sequencer sees a change one cycle later.
* frame_info changes in the cycle after the issue of a last pass's first pixel.
  The backend finds a frame's last pixel by comparing the write address with
  frame_info.
* A frame leaves the queue after its last line has left.

The model leaves out data widths, weights, rounding and saturation, latencies
above 1, sizes above 2 lines, 2 depths and 3 angles, captures and the history,
the demodulator and stream timing, resets and RESTART, the frame_info fields
other than number, LINES and DEPTHS, frame number wrap, and table writes.

Each counterexample that ``make -C formal/murphi accumulator-mutants`` finds
on a planted bug is a directed test of the frame_backend testbench:

================================= ==============================================================
Bug and error                     Directed test
================================= ==============================================================
two bypass registers              One word, ANGLES 2, updates at cycles 0 and 3. The second
                                  update's read meets the first one's write, and its add must
                                  take bypass register 3.
oldest match wins                 One word, ANGLES 3, updates at cycles 0, 1 and 2, and the same
                                  for gaps of 0 to 3 cycles and ANGLES 1 to 3.
frame spacing L + 2               Two one-line, one-angle frames with the shortest capture; the
                                  second must not overwrite the first's unread line.
frame spacing L + 1               Single-angle frames of different sizes with the host stalled;
                                  every packet's frame number and size are checked.
busy wait on every pixel          One frame of 1 line, 2 depths and one angle completes.
================================= ==============================================================

IQ demodulation and decimation
------------------------------

The readout passes each line through a mixer and a 13-tap symmetric low-pass
FIR, independently per line, with samples outside the line taken as zero. For
depth k of a line of K = DEPTHS pixels:

* mi[k] = sat(18, (r[k] x MIXER_COS[k]) >>> 17) and
  mq[k] = sat(18, (r[k] x MIXER_SIN[k]) >>> 17), tables s18;
* with h0 to h6 the coefficients (FIR_COEFF, s18, h6 the centre tap),
  y[k] = h6 x m[k] + sum over j = 0..5 of hj x (m[k - 6 + j] + m[k + 6 - j]);
* I = sat(16, (yi + 2^18) >>> 19), Q likewise.

Decimation by D = 2^DECIMATION keeps depths 0, D, 2D and so on, so a line has
K / D IQ words. The host writes the mixer tables with the negated sine so that
the hardware only multiplies.

Frame sequencing and parameters
-------------------------------

A frame is ANGLES acquisitions, each a capture followed by a beamforming pass.
An acquisition ends when T has come back and every front end that was aligned
when the trigger was requested, masked or not, has written its capture. Each
pass therefore issues after its own pulse, and HISTORY_DATA holds the last
capture once the sequencer is idle, even with every front end masked.
The frame parameters (registers 0x0010 to 0x002F) are shadowed: the sequencer
copies them when it starts a frame and uses the copy throughout. Channel masks
change only at a frame boundary. A front end that is realigning when a frame
starts, after any reset or a clock loss, is masked for the whole frame. The
tables (transmit, apodization, mixer) and the FIR coefficients are not
shadowed, so the host may write them only while the sequencer is idle and the
readout has drained. STATUS.TABLES_WRITABLE
shows that state. A table write at any other time is refused with status BUSY
and changes nothing.

Host link
---------

Commands and packets are described in the interface specification. Every
command receives exactly one response, in command order. Line packets and
responses share the link, and the mux switches only between packets, taking a
pending response first. No packet is longer than a full-rate line packet
(12 + 2,048 bytes).

Sync, hold and quiet
~~~~~~~~~~~~~~~~~~~~

The usb side counts 0xFF host bytes in a 3-bit run counter at the parser's
byte take, in every state. The 0xFF flag of each byte is decoded as it enters
the 8-byte receive buffer, so the count and the sync start from a flop. The take that brings the count to seven is the
sync, and the counter stays at seven until a byte other than 0xFF. A sync
sets the ready level low (hunting), as a usb reset does, and starts the quiet.
In the same cycle it closes the open command, empties the response register
and stops the sender. The bridge's send buffer is not flushed, so up to five
bytes already handed to it still go out, and the flush strobe then sends them
on to the host (Bridge flush). While hunting the usb side takes
every host byte and sends nothing, the read side of the stream FIFO is held
empty with its pointer at zero, and the crossing toggles are held clear. The
core side sees the ready level fall at once through its reset synchronizer,
so its request, response and stream FIFO write side are held in reset as
after a usb reset. The line writer then drops its open packet and starts no
line until stream_ready returns, and the trace unit abandons a running dump.

The quiet is a 15-bit down counter, loaded with 17,999 at the sync, at every
host byte taken during the quiet and in every cycle in which the bridge's
send buffer is not empty. When it reaches zero in a cycle with no host byte
taken, the usb side loads LINK_READY into the response register, sets the
ready level high and clears the run counter. The first line packet after
LINK_READY therefore carries RESTART.

A command whose seventh byte is 0xFF is held, with taken at 7. The parser
then takes only 0xFF bytes and counts them in the run. The command is
requested, or answered RESET, when a byte other than 0xFF waits in the
receive buffer (which is left for the next command) or when a 6-bit counter,
loaded with 59 at the last byte, has counted 60 cycles with the receive buffer
empty and usb_rxf_n high. A sync during the hold closes the command. A sync
can only fall on a held command or on an idle parser, because a run of seven
cannot fit inside one command after its opcode.

The usb side toggles a dump flag when it hands the bridge the last byte of an
unpadded trace packet whose WORD_A has the last-packet bit set. The core side
turns each change into a one-cycle dump_delivered pulse, on which the trace
unit counts a completed dump for WORD_B.

Bridge pins
~~~~~~~~~~~

An edge below is a rising edge of usb_clock at the bridge. The bridge takes a
byte from the FPGA at an edge where usb_wr_n and usb_txe_n are both low, and
gives one at an edge where usb_rd_n and usb_rxf_n are both low. The FPGA
drives its pins from registers on the usb PLL's clock and obeys these rules:

=============================== ===================================================================
Rule                            Pin behaviour
=============================== ===================================================================
write on every edge             In write mode, usb_wr_n is low at every edge for which the FPGA
                                has a byte. It may stay low across any number of edges, taken or
                                refused.
order after an edge             After an edge that takes the byte on usb_data, the next edge
                                carries the next byte of the stream. After an edge with usb_wr_n
                                low and usb_txe_n high, the next edge with usb_wr_n low carries
                                the same byte again. This holds for any pattern of usb_txe_n,
                                single refused edges included, so no byte is lost, repeated or
                                reordered.
usb_txe_n timing                usb_txe_n for an edge is sampled by usb_sample_clock 10.42 ns after
                                the previous edge, so it must be valid from the bridge's output
                                delay after that edge (FPGA timing budget, USB synchronous FIFO).
read on every edge              In read mode, usb_rd_n is low at every edge while the 8-byte
                                command buffer has room for the bytes in flight. A byte is taken
                                only at an edge with usb_rxf_n low, so usb_rd_n low with
                                usb_rxf_n high transfers nothing.
read enable                     usb_oe_n is low at every edge with usb_rd_n low and at the edge
                                before it.
bus turnaround                  The FPGA releases usb_data one usb cycle before it pulls usb_oe_n
                                low, and drives usb_data again one cycle after usb_oe_n has risen.
                                usb_rd_n and usb_wr_n are never low at the same edge, and usb_wr_n
                                is low only at edges where the FPGA drives usb_data.
bursts                          While host bytes wait and the command buffer has room for them, a
                                write burst ends when nothing is left to send or after 16 edges
                                with usb_wr_n low, taken or refused. While bytes wait to be sent,
                                a read burst ends after 8 edges with usb_rd_n low, or when
                                usb_rxf_n is high or the command buffer is full. With nothing to
                                send the bus stays in read mode.
usb_siwu_n                      Low at a single edge, the flush strobe, once every byte written
                                since the last strobe has been taken, no packet is open and the link
                                has nothing more to send, and once after each usb reset. usb_wr_n is high at that
                                edge and at the four before it, and two strobes are at least 60
                                edges apart (Bridge flush).
=============================== ===================================================================

Writes therefore run at up to one byte an edge, 60 MB/s offered, and the
bridge's own rate of about 42 MB/s (70 % of 60 MB/s, a bridge figure that is
assumed) is the limit. Reads run at up to 60 MB/s while the command parser
takes bytes.

Bridge flush
~~~~~~~~~~~~

The bridge sends the host full USB packets of 512 bytes. It keeps a shorter
remainder until its latency timer expires, at least 1 ms, unless usb_siwu_n
is strobed, and the start procedure cannot wait that long. The bridge side of
the link therefore strobes usb_siwu_n whenever its sender goes idle with bytes
written since the last strobe: after the bytes that a sync cuts, after
LINK_READY, after a response with nothing behind it and after the last line
packet of a frame. A strobe is decided in a cycle in which every byte handed
to the bridge side is known to be taken, no packet is open at the sender, no
response or line packet is about to start and the stream FIFO and the line
header hold no word. A line or trace packet whose next payload word has not
reached the stream FIFO is still open, so no packet is split by a strobe. Line packets that follow each other through the stream
FIFO therefore share USB packets, and a frame read out at the link's rate
leaves a short packet only at its end.

The strobe is a register that reaches the pin through the same I/O register
as usb_wr_n. A 6-bit counter holds the next strobe back for 60 cycles (1 us),
so that a strobe never falls on a bridge that may still be busy with the last
one, an assumed spacing. A strobe is owed only for bytes written since the last one, so an idle
link sends no empty packets. After a usb reset one strobe is owed at once,
because the bridge may still hold the start of a packet that the reset cut.
That strobe sends an empty packet when the bridge holds nothing. Like the read
and write strobes, the flush strobe is suppressed from the first failed check
of the bridge clock until the usb reset (Bridge clock stop).

The bridge's pin rules for usb_siwu_n and its flush time are assumed figures
of the FPGA timing budget. From the last byte taken to the strobe at the pin
the FPGA needs at most 65 usb cycles, 5 for the decision and 60 for the
spacing (1.08 us). The flush time F, from the strobe to the last byte at the
host, is taken as at most 50 us. The start procedure's figures were derived
again against them, with the sync taken by the FPGA at most 100 us after the
host's write (assumed):

=============================== =========================================== ==========================
Condition                       Derivation                                  Margin
=============================== =========================================== ==========================
Bytes cut by a sync reach the   1.08 + 50 = 51.1 us against the host's      48.9 us
host inside its quiet           quiet of 100 us
The host's quiet ends before    51.1 + 100 = 151.1 us against the FPGA's    148.9 us
LINK_READY leaves the FPGA      quiet of 300 us after the last byte taken
LINK_READY reaches the host     100 + 300 - 100 + 0.2 + 1.08 + 50 =         648.7 us
within its wait                 351.3 us after the end of the host's quiet,
                                against 1 ms
=============================== =========================================== ==========================

The 0.2 us is the 12 bytes of LINK_READY. The host's quiet, the FPGA's quiet
and the host's wait therefore stay at 100 us, 18,000 usb cycles (300 us) and
1 ms. Without the strobe, LINK_READY on an idle link would reach the host no
earlier than 300 us plus the latency timer after the host's write, 1.2 ms or
more after the end of its quiet, so every start would miss its wait.

A response reaches the bridge within the latency bound of Sizes and margins.
On an idle link it reaches the host at most 51.1 us later. While packets
stream, the bytes ahead of it in the bridge add up to 1 KB at 42 MB/s
(24.4 us), and the next USB request up to 25 us more.

Bridge clock stop
~~~~~~~~~~~~~~~~~

The bridge stops its clock when the USB cable is pulled or the bridge is
suspended, and its outputs then hold their last levels, possibly usb_rxf_n or
usb_txe_n low. The usb PLL keeps running for a while, so the FPGA would
otherwise go on reading the frozen byte and counting frozen offers as taken.
A register clocked by the usb_clock pad itself toggles at every bridge edge,
and usb_sample_clock samples it late in each usb cycle, far from its change
(FPGA timing budget, USB synchronous FIFO). An edge of the bridge is taken as
seen when the sample differs from the one before. Every transfer waits for the
check of its own edge: a host byte is
used, and a written byte counts as taken, only in the cycle after its edge's
check passed. The pins behave as follows when edge k is the last edge of the
bridge and cycle k the usb cycle that it begins:

=============================== ===================================================================
Item                            Pin behaviour
=============================== ===================================================================
transfers used                  Every byte transferred at edge k or earlier, either way. None
                                sampled or offered for edge k + 1 or later.
bytes in doubt                  The host bytes sampled for edges k + 1 to k + 3 and the written
                                bytes presumed taken at them, at most three each way, because the
                                strobes for those edges left before the first failed check. Each
                                waits for its own edge's check, which fails, so none is used.
strobes                         usb_rd_n, usb_wr_n and usb_siwu_n may still be low at edges k + 1 to
                                k + 3, and are high from the usb clock's rising edge three cycles
                                after edge k (50 ns) until the usb reset, and high through it.
usb reset                       The stop level rises in cycle k + 3, and the usb reset follows
                                within three osc cycles (96 ns). The level also resets the usb PLL
                                for 32 osc cycles after the usb reset has cleared it, so the PLL
                                drops its lock, and the usb reset lasts until the PLL has locked
                                again and for 32 osc cycles after.
bridge clock returns            The PLL acquires the bridge clock anew from its reset, so a clock
                                that returns after a stop is never used before a fresh lock. The
                                link then hunts for the sync sequence as after any usb reset.
=============================== ===================================================================

The check sees an edge that is missing at the sample, so a stop, or a pause
that loses an edge, is caught. A bridge edge that comes late by less than
about 9 ns (the toggle's margin in the FPGA timing budget) is still seen,
although the inputs lose their setup once it is late by more than their
least setup margin (FPGA timing budget, USB synchronous FIFO). The bridge
clock is therefore assumed to have
no stretched cycle or phase step beyond that margin short of a stop, which is
among the budget's open figures.

A command cut by the stop is neither executed nor answered, and a line packet
cut by it is followed by RESTART at the next line, as for any usb reset. The
host learns of the stop from its own USB stack and resynchronizes. The bridge
clock input of the silicon build is the usb clock itself, so there the check
input is tied high.

Host link model
---------------

A Murphi model in formal/murphi checks the messages of the host link at byte
level: host commands, responses, LINK_READY, line packets, the register
request crossing and the stream FIFO. Resets of the core alone and of the usb
side alone, and host restarts, can happen at any point. A run passes only when
the verifier finishes within 300 s and prints "No error found".

The link is scaled down to the smallest size at which requests still collide:

======================== ======================== ===============================
Item                     Link                     Model
======================== ======================== ===============================
command                  7 bytes                  3 bytes: opcode, address, data
longest 0xFF run inside  6 bytes                  2 bytes
sync sequence            7 x 0xFF                 3 x 0xFF
packet header            12 bytes                 4 bytes: SYNC, TYPE, LENGTH and
                                                  one byte for WORD_A and WORD_B
line payload             up to 2,048 bytes        2 bytes, one stream word each
stream FIFO              1,024 words              6 words (two line packets)
bridge buffers           chip FIFOs               5 bytes to the FPGA, 2 to the host
host commands in flight  any                      2
======================== ======================== ===============================

The sync sequence stays one byte longer than the longest 0xFF run that a
command can hold, so a run of sync-sequence length always ends at a command
boundary.

The host starts, recovers after a time-out and restarts by the interface's
sequence: the sync sequence, then discarding until the link is quiet, then
LINK_READY. It may restart at any point while it is up, awaiting LINK_READY or
still discarding, and it may stop after the first one or two bytes of a write
and restart at once. Once the link is up it writes whole commands, keeps up to
two outstanding and parses every byte from the FPGA by SYNC, TYPE and LENGTH.
The usb side holds the 0xFF run counter, the hunt and quiet states, the
command parser with one command open and the hold of a command that ends in
0xFF, the request and response handshake with the core, one response register
in front of the mux, the mux, and the byte sender that pads an open packet
after a core reset. The core side holds the register block and the line packet
writer.

The model has no time, so the timing of the restart is given as rule
conditions. The host sees the link quiet only when its sync sequence has left
the bridge, nothing waits in the bridge toward it and the usb side has nothing
to send or in its response register. The quiet ends, and LINK_READY is loaded,
only while the host is not discarding and the core has seen the ready level
fall, because 300 us without a host byte outlast the host's 100 us plus the
51.1 us in which the flush strobe brings the last byte to the host (Bridge
flush). The hold ends at a byte other than 0xFF or when the bridge
holds no byte for the FPGA, and the sync sequence enters the bridge whole.

The model checks that the host never misframes (every byte carries a ghost
field tag that the host checks against the field it expects), that every
command gets exactly one response in command order with matching address,
write bit and data or is lost across a usb reset, that every register write the
core executes equals a command the host sent and is executed at most once, that
every line packet after lost line data carries RESTART, that no command with a
byte of a sync sequence is executed (a ghost flag on the command), and that a
message a state does not expect is an error (a core response with no request
open, a payload word where a header belongs, LINK_READY while the link is up,
a response or line packet before LINK_READY). After a restart the first packet
that the host takes after the quiet must therefore be LINK_READY, every command
sent after it is answered once and in order, and no packet after it is cut.
Deadlock is checked in a calm mode that a rule may enter at any point, after
which no resets, restarts or new line packets occur, so a host that never
receives LINK_READY or a response is a deadlock. The cover properties include a
core reset after the address byte, with the request in flight and inside the
payload, a usb reset inside the payload, time-outs with both commands
outstanding, restarts inside a packet, with both commands outstanding and
before the quiet, a sync on a held command, while a response waits, inside a
payload and while the core executes a request, a host byte during the quiet,
and a held command released by the next opcode and by the time-out.

Configurations
~~~~~~~~~~~~~~

With every event and the sizes above, the model has 57,315,314 states and took
490 s on four threads and 688 s on three of the shared build machine, over the
300 s that a run is allowed. Most of these states come from core resets and
host restarts together. Either of them with usb resets gives 12 to 13 million
states, and both together without usb resets give 47,920,954. ``make model``
therefore runs four smaller configurations, each on four threads. The single
run remains the host_link target in formal/murphi, outside ``make model``.

Four constants switch the events. HOST_RESTARTS allows the sync sequence while
the host is up, discarding or awaiting LINK_READY (the sync at power-on and
after a time-out is always sent), PARTIAL_RESTARTS allows a restart inside a
write, and CORE_RESETS and USB_RESETS allow the two resets.

============ ==================================== ================== ============ ==========
Name         Events                               Sizes              States       Time
============ ==================================== ================== ============ ==========
all          every restart and reset              bridge to the host 14,960,604   54 to 65 s
                                                  1 byte, 2 ids
restarts-usb restarts, restarts inside a write,   full               13,144,762   73 to 86 s
             usb resets
resets       core and usb resets                  full               12,191,794   65 to 73 s
partial-core restarts inside a write, core resets bridge to the host 19,063,728   87 to 95 s
                                                  1 byte
============ ==================================== ================== ============ ==========

Full sizes are those of the table above, with three command ids. The times are
on four threads of the shared build machine under load, over three runs. The
verifier keeps its states unpacked, does not track the permutations of the
command ids and allocates its state table whole at the start, which took a
quarter off the run time of resets (90 s to 69 s). Its counterexample traces
therefore show the ids permuted, so a failure is best traced again on one
thread with the default options, as the planted bugs are.

The configuration all has every event but a bridge of one byte toward the host
and two command ids. The smaller bridge loses no error. The host can read a
byte in every state and the usb side only waits for room, so a run in which the
host lags by two bytes becomes a run with the one-byte bridge when the host
reads each byte just before the next one is written. The usb and core sides
take the same steps, and the host takes the same bytes in the same order, only
earlier. A byte taken earlier can only take a response off the host's queue or
bring it to UP sooner, which allows more host steps, not fewer, and a deadlock
has an empty bridge in both. A third command id is in use only when the host
restarts inside a write with two commands outstanding, or when a command that
a usb reset left in the core meets two new ones. The other three
configurations keep the full sizes and three ids, and each leaves out events:
restarts-usb has no core reset, resets no restart other than the sync at
power-on and after a time-out, and partial-core no usb reset and no sync
sequence after power-on other than in a restart inside a write. With sync
sequence restarts and core resets alone, two and three ids give the same
10,912,030 states, so the third id is never in use there. No configuration
therefore has three ids with a core reset together with a usb reset and a
restart while the host is up, or with a core reset together with both kinds of
restart, and the two-byte bridge never meets core resets and restarts in one
run.

Every configuration checks the three invariants and deadlock in calm mode.
A run with a cover in front of each of the 32 assertions showed that every
configuration reaches every assertion, except that partial-core, which has no
usb reset, never reaches the host's time-out. The assertion there is that a
time-out needs a usb reset, and it holds because the time-out never fires.

A cover that a configuration cannot reach is deleted from its copy, because
the verifier counts a cover that is never hit as an error, and after the four
runs ``make model`` checks that each of the 22 covers was hit in one of them.
all hits every cover. The others leave out:

============ ===================================================================
Name         Covers left out (hit in all and in the configurations named)
============ ===================================================================
restarts-usb the five core reset covers: write answered RESET after it was
             executed, core response taken after the core reset, core reset
             answers the request in flight, after the address byte and inside
             the payload (resets, partial-core)
resets       restart inside a command with another outstanding (restarts-usb,
             partial-core), restart inside a packet, with every command
             outstanding and before the quiet (restarts-usb), sync completes the
             run of a held command, sync while a response waits and sync inside
             the payload (restarts-usb, partial-core)
partial-core restart inside a packet, with every command outstanding and before
             the quiet (restarts-usb), the two time-out covers, sync while the
             core executes a request, write of a lost command executed and usb
             reset inside the payload (restarts-usb, resets)
============ ===================================================================

The planted bugs run on one thread in every configuration that has the events
they need, and each is caught in every one of them:

========================== ======================================= ============================================
Constant                   Error                                   States to the error
========================== ======================================= ============================================
PAD_OPEN_PACKET false      host reads SYNC in place of TYPE        all 238,894, resets 199,672,
                                                                   partial-core 142,209
DISCARD_OPEN_COMMAND false write differs from every command sent   all 188,800, resets 152,556,
                                                                   partial-core 114,657
HOLD_FF_TAIL false         command made of sync bytes executed     all 19,166, restarts-usb 15,008,
                                                                   partial-core 7,783
QUIET_RESTARTS false       deadlock: LINK_READY sent while the     all 32,712, restarts-usb 24,764
                           host discards after its second sync
                           sequence
READY_AFTER_QUIET false    deadlock: LINK_READY sent at the sync   all 4,209, restarts-usb 4,011, resets 2,153,
                           and discarded by the host               partial-core 588
RUN_ENDS_AT_READY false    deadlock: a sync sequence after         all 18,775, restarts-usb 14,062
                           LINK_READY continues the old run and
                           is not seen
========================== ======================================= ============================================

In the single run the same bugs were caught after 309,840, 234,030, 22,323,
38,037, 6,069 and 21,626 states.

Findings
~~~~~~~~

With the open command discarded and answered RESET, and the open packet
padded, no check fails. Without the discard, a core reset after the opcode and
address of a read lets the parser take that read's data byte (0x01) as a write
opcode, and the next command's bytes become a write that the host never sent.
Without padding, a core reset just after the SYNC byte of a line packet ends
the packet early, and the host reads the next header's SYNC where it expects
TYPE.

The earlier start procedure (a quiet link first, then the sync sequence, seen
only in hunt state) gave a host restarted while the link was up no LINK_READY,
because the sync sequence was then only no-operations. With the sync counted in
every state, the model finds three ways to lose LINK_READY, each kept as a
planted configuration. Without the hold, the first sync bytes complete a
command that the host had only begun, and it is executed before the sync is
seen. LINK_READY sent at the sync is discarded by the host, which is still
waiting for its quiet. A restart during the quiet that does not restart it lets
LINK_READY come while the new host program still discards.

A run of any length is one sync, so a host that has sent only 0xFF bytes since
its last sync sequence continues the old run and its sync is never seen. This
happens to a host restarted during the quiet, and to one restarted after
LINK_READY before its first command, which then never receives LINK_READY
again. Every host byte during the quiet therefore restarts the quiet, not only
a new run, and the run counter is cleared when the quiet ends.

The host's time-out fires only after a usb reset, as before, because the quiet
is shorter than the time-out and every sync is answered.

A write can be executed and still be answered RESET, and a write lost across a
usb reset can have been executed. A write answered OK just before a core reset
is undone when the registers return to their defaults. After a RESET status, a
resynchronization or a RESTART, the host must read back or rewrite its
settings. A command that was complete before a sync and did not end in 0xFF is
executed, and its response is dropped.

Decisions
~~~~~~~~~

* The usb side holds one command open at a time. It reads no host byte while
  a request is out or while an answered command waits for the response
  register.
* A command that completes while the usb side does not see the core ready
  level is answered RESET at once, without a request.
* After a core reset, the rest of a partly received command is still read and
  then dropped. The RESET response follows the last byte and carries the
  command's address, its write bit and, for a write, its data.
* Once a request has been taken, a core reset answers it with RESET, except a
  core response that crosses before the usb side sees the ready level fall,
  which is delivered with OK.
* A usb reset drops the open command, the response register and the packet
  being sent. A command already in the core still executes, and the core side
  drops its response.
* LINK_READY is sent only at the end of the quiet, so it is always the first
  packet after a sync and never overtakes a response.
* A sync empties the response register and stops the sender, and the usb side
  takes every host byte until the quiet ends.
* stream_ready stays low from a usb reset or a sync until the quiet ends, so
  the stream FIFO is empty during hunt and quiet and the next line carries
  RESTART.
* A reset of either side empties the stream FIFO. The usb side pads in place
  of words it had not yet read, from a word boundary: a word whose first byte
  has gone out goes out whole.
* The usb side takes a whole header from the FIFO before it sends SYNC, so a
  core reset inside a header still completes the header and pads the payload.
* A line packet starts only if no response is waiting, so a response follows
  at most the packet already in progress.
* A request or response in the crossing is either taken whole by the far side
  before it sees the ready level fall, or withdrawn. A request toggle cleared
  by the sender's own reset must not appear to the core as a new request.
* A domain leaves reset only after its partner has seen the ready level fall.

The model leaves out all timing (the quiet period and the hold, which are rule
conditions, the time-out, the 64-cycle register bound, the one-packet latency
bound), no-operations outside the sync sequence and a hold, bad opcodes, trace packets, statuses other than OK and RESET,
register contents, the header fields other than TYPE and LENGTH, the bridge
control pins and the Gray-coded pointers of the stream FIFO. The crossings are
abstract, so the phantom-toggle and Gray-pointer hazards at reset need an
RTL-level check. ``make model`` runs the four configurations above.

Each counterexample is a directed test of the host_link testbench:

=============================== ===================================================================
Counterexample                  Directed test
=============================== ===================================================================
no discard of the open command  A read whose data bytes are 0x01, followed at once by a second
                                command, with a core reset after each byte k = 1 to 6 of the
                                first. One RESET response for the first, its own response for the
                                second, and no write built from the first command's bytes.
no padding of the open packet   A core reset after byte k of a line packet for k = 1, 11, 12, 912
                                and LENGTH + 11. The host counts LENGTH payload bytes, zeros from
                                the cut, then a header with RESTART set.
no hold of a 0xFF last byte     A restart after each of bytes 1 to 6 of a write, with other and with
                                0xFF fields, and a restart right after a write ending in 0xFF: no
                                register request. A write ending in 0xFF with nothing after it is
                                requested 60 to 80 cycles after its last byte, and one followed by
                                a command at once.
quiet not restarted             A sync sequence, 9,000 cycles later a byte 0x00 and a second one,
                                and a second sync sequence alone: one LINK_READY, at least 18,000
                                cycles after the last host byte.
LINK_READY before the quiet     Every restart checks LINK_READY at least 18,000 cycles after the
ends                            last host byte, and at least 18,000 after the last byte written
                                when a response was cut with five bytes in the bridge.
run not ended at LINK_READY     Two restarts in a row with nothing between: a LINK_READY for each.
no RESTART after a usb reset    A usb reset inside a line packet and a resynchronization. The first
                                line after LINK_READY has RESTART set.
no host time-out                A usb reset before LINK_READY leaves. The host times out,
                                resynchronizes and receives exactly one LINK_READY.
write answered RESET            A core reset between a write's execution and its response. The
                                response is RESET, and a read after the reset returns the default.
=============================== ===================================================================

Trace capture
-------------

The trace unit records one probe point at a time into a circular buffer of
4,096 entries of 54 bits (12 EBRs, four banks of 1K x 54), stops a set number
of entries after a trigger, and sends the buffer to the host as trace packets
between line packets, so frames keep streaming during a dump. It runs in the
core domain. Every probe signal is registered at its source before it reaches
the trace multiplexer, so the traced logic sees one extra load and nothing else.
A build parameter (TRACE_TAPS, default 1) removes the unit and its taps, and its
registers then answer BAD_ADDRESS.

Probe points
~~~~~~~~~~~~

TRACE_PROBE selects the point and, for the per-column points, the column j
(front end j >> 3, channel j & 7). An entry is written for every cycle in which
the point has a valid word. The bits of an entry are:

===== ========================= ================================================================ ===========================
Point Name                      Entry                                                            Written
===== ========================= ================================================================ ===========================
0     CAPTURE_WORDS             [11:0] data word of column j, [23:12] frame-line word, [35:24]   every word of front end
                                marker word (bits as in the gearbox, bit 11 earliest), [51:36]   j >> 3, 31.25 M/s
                                sample label m [15:0], [52] word aligned, [53] aligned
1     DELAY                     [16:0] delay D of column j, [26:17] even-bank read address,      every issued pixel
                                [36:27] odd-bank read address, [37] column valid (D inside
                                the capture window, column inside, enabled and
                                inside the receive aperture), [46:38]
                                depth, [52:47] line, [53] zero
2     CHANNEL_SUM               [25:0] channel sum S, [31:26] sign extension, [40:32] depth,      every channel sum
                                [46:41] line, [49:47] angle, [50] first angle, [51] last angle
3     ACCUMULATOR_INPUT         [31:0] weighted term t = (S x G) >>> 12, sign-extended, fields   every accumulator update
                                [51:32] as CHANNEL_SUM
4     ACCUMULATOR_OUTPUT        [23:0] compounded sum written back, or [17:0] the frame store    every accumulator write
                                word on the last angle, sign-extended to 32 bits, fields [51:32]
                                as CHANNEL_SUM
5     IQ_OUTPUT                 [31:0] IQ word as sent (Q in [31:16]), [40:32] output depth      every IQ word of a line
                                index, [46:41] line
6     EVENTS                    [31:0] core cycle count, [53:32] event bits, below               every cycle with an event
===== ========================= ================================================================ ===========================

The event bits of point 6 are [0] capture_request, [1] capture_done,
[2] capture_aborted, [3] pass_start, [4] frame_done, [8:5] event_clock_lost,
[12:9] event_check_error, [16:13] event_offset_changed, [17] event_ref_reset,
[18] first pixel of a frame and [21:19] zero.

Every probe signal passes one register at its source, so an entry records the
cycle before the one in which its tap register holds it. The unit then spends a
cycle forming the entry (three for DELAY, which selects the column in two
stages), a cycle on the trigger comparisons, and writes the buffer at the end of
the next cycle. The EVENTS cycle count is the count in the forming cycle, one
cycle after the events of the entry.

============================ ==============================================================================
Point                        Tap register loads from
============================ ==============================================================================
CAPTURE_WORDS                the word and its label, three capture cycles after the word is complete, then
                             the crossing (two to four core cycles)
DELAY                        the history read addresses in the cycle they are presented to the RAMs, and D
                             in the cycle before, when it leaves the adders
CHANNEL_SUM                  sum_valid and the sum at the pixel_pipeline output
ACCUMULATOR_INPUT            the add stage (cycle c+2 of the accumulator pipeline)
ACCUMULATOR_OUTPUT           the write register (cycle c+3)
IQ_OUTPUT                    the demodulator output, a cycle before the word is written to the stream
EVENTS                       the pulses of the sequencer, the monitor and the backend
============================ ==============================================================================

CAPTURE_WORDS is taken in the capture domain of front end j >> 3. Its entries
cross into the core through a 16-entry dual-clock FIFO per front end with Gray
pointers, which the core drains one entry a cycle, faster than words arrive.
The FIFO is reset by either side's reset, and entries lost to a reset are
simply missing from the trace. The column select reaches the capture domain as
a level that the host changes only while the trace is idle.

The label of an entry is the low 16 bits of the count C of its sample
(Labelling samples in the capture domain), so a label L names the sample taken
(L - TRIGGER_TIME) mod 65,536 samples after the last pulser trigger, with no
offset to be found from the data.

A clock loss leaves out at most 3 words that the front end sent whole before its
clock stopped. Below, a capture edge is named by the bit of a sample, as sent,
in whose middle it falls. Word m is loaded into the word register at the edge on
bit 4 of sample m + 2 and enters the FIFO four capture cycles later, at the edge
on bit 8 of sample m + 3. In the other divider phase these are bits 2 and 6. A
clock that stops after the last edge of sample s therefore strands words s - 2
to s in the capture domain. One that stops within sample s strands words s - 3
to s - 1, or only s - 2 and s - 1 once the edge on bit 8 of s (bit 6) has
passed. The core reads an entry a few core cycles after it enters the FIFO,
while the loss, which resets the capture domain and with it the FIFO, is
declared only after 1 us without clock activity. No entry that entered the FIFO
is lost, and the stranded words are cleared by the capture reset. The edges
count a deserializer word as ready at the first capture edge after its last bit,
as the silicon cell and the model of the ECP5 cell give it. The ECP5 latency is
not confirmed for the device, and each further capture cycle of it can add a
word to the bound.

Trigger
~~~~~~~

The trigger fires on the first entry, written while the trace is armed, for
which every condition enabled in TRACE_TRIGGER holds:

=============== ===================================================================================
Condition       Holds when
=============== ===================================================================================
frame           the current frame number equals TRACE_FRAME
angle           the current angle index equals TRACE_POSITION.ANGLE
line            the entry's line equals TRACE_POSITION.LINE (points 1 to 5)
depth           the entry's depth equals TRACE_POSITION.DEPTH (points 1 to 4; point 5 compares the
                output depth index)
value           (entry[31:0] XOR TRACE_VALUE) AND TRACE_VALUE_MASK is zero
flag            one of the events selected by TRACE_TRIGGER.FLAGS has occurred since the trace was
                armed (LOST, CHECK_ERROR, OFFSET_CHANGED, REF_RESET, capture aborted). On EVENTS
                the entry that records the event already meets it.
=============== ===================================================================================

The line and depth conditions never hold for points 0 and 6. The current frame
and angle are those of the acquisition in progress (the frame number that its
line packets will carry, and the angle index of the pass), except for point 5,
where the frame is the one being read out and the angle condition never holds.
With no condition enabled the trigger fires on the first entry, and
TRACE_CONTROL.FORCE makes the next entry the trigger entry whatever the
conditions. After the trigger the unit writes
TRACE_POST more entries, the trigger entry not counted, and stops. The buffer
then holds up to 4,095 - TRACE_POST entries before the trigger, fewer if fewer
were written. TRACE_CONTROL.STOP stops recording without a trigger. STOP in
TRIGGERED keeps every entry in the buffer, up to 4,096, and TRACE_TRIGGER_AT
names the trigger entry.

States and readout
~~~~~~~~~~~~~~~~~~

============ ======================================================================================
State        Meaning
============ ======================================================================================
IDLE         after reset; nothing recorded
ARMED        recording, waiting for the trigger (TRACE_CONTROL.ARM from IDLE or DONE)
TRIGGERED    recording the TRACE_POST entries after the trigger
DONE         stopped; the buffer holds TRACE_STATUS.ENTRIES entries
DUMPING      sending the buffer (TRACE_CONTROL.DUMP from DONE); returns to DONE
============ ======================================================================================

ARM in any state but IDLE and DONE, and DUMP in any state but DONE, are
refused with BUSY and change nothing. STOP and FORCE are ignored outside ARMED
and TRIGGERED.

A dump sends the entries oldest first as trace packets of at most 256 entries
of 8 bytes, so a trace packet is never longer than a full-rate line packet
(2,048 payload bytes) and the response latency bound holds. A dump of an empty
buffer is one packet with no payload and the last-packet bit set. Entry e goes
out as entry[31:0] in the first four bytes and {10'b0, entry[53:32]} in the next
four.
A stream arbiter in the core takes whole packets from the readout and the trace
unit in turn when both wait, so a dump of 4,096 entries (16 packets) delays each
line packet by at most one trace packet. A core reset clears the trace. A fall
of the stream's ready level abandons the dump, and the trace stays DONE so that
the host can dump it again.

Front-end SPI
-------------

Each front end has its own SPI port (clock, select, data out, data in) and a
power-down pin. The SPI master runs in the core domain and serves one
transaction at a time on the front end that SPI_COMMAND names. Its pins are
registered outputs of the core clock, so fe_spi_clock is a data signal and no
new clock domain is made.

A transaction is 24 bits, most significant bit first: [23] read, [22:16]
register address, [15:0] data. The clock idles low (mode 0) and runs at core
clock / 8 (6.25 MHz, 160 ns). Clocks are numbered 0 to 23, and bit 23 - k is on
fe_spi_mosi during clock k. The master:

1. drives fe_spi_select_n low with bit 23 on fe_spi_mosi, and raises the clock
   80 ns later;
2. gives 24 clocks, each high for 80 ns and low for 80 ns, and changes
   fe_spi_mosi 40 ns after each falling edge;
3. in a read, takes fe_spi_miso at the core clock edge 20 ns before the falling
   edge of clocks 8 to 23, the first giving bit 15 of the read data;
4. raises fe_spi_select_n 80 ns after the last falling edge and keeps it high
   for at least 160 ns before the next transaction.

The front end samples fe_spi_mosi on the rising edge. In a read it drives data
bit 15 - (k - 8) during clock k, for k from 8 to 23, changing it after the
falling edge of clock k - 1, and ignores fe_spi_mosi during those clocks. That
leaves 140 ns from a falling edge at the pin to the sample for the round trip
through the pins and the front end's output delay, which the timing budget
gives. fe_spi_miso passes one register before the master uses it.

Select stays low for 80 + 23 x 160 + 80 + 80 ns = 3.92 us, so a transaction
with its 160 ns of idle select takes 4.08 us (204 core cycles).
SPI_STATUS.BUSY is set from the accepted write of SPI_COMMAND to the end of the
idle time. A write of SPI_COMMAND while BUSY is refused with BUSY. The read data
of the last read stays in SPI_STATUS until the next read ends.

fe_power_down follows SPI_POWER_DOWN. A front end that is powered down stops its
bit clock and is handled as a clock loss. SPI transactions do not depend on the
front end's bit clock, so they complete normally during a clock loss, and the
host may reconfigure a front end that has lost its clock.

================ ======================================================================================
Reset            Effect on the SPI port
================ ======================================================================================
core             Asynchronous: select high, clock and data low at once, any transaction cut short,
                 SPI_POWER_DOWN cleared. A front end discards a transaction whose select rose
                 early. SPI_COMMAND is accepted in the first cycle after the reset ends.
                 The idle select time still holds, since no core reset is shorter than
                 32 osc cycles (1 us).
capN, ref        None. Transactions to that front end go on.
usb              None. A transaction in progress completes, and its response may be dropped.
================ ======================================================================================

Frame timing
------------

=========================================== ==========================================
Step                                        Time
=========================================== ==========================================
Trigger lead, 64 ref cycles                 2.05 us
Capture, 2,048 samples at 31.25 MHz         65.54 us
Converter latency, 8 samples                0.26 us
Marker check after the last sample          2.05 us at most
Crossings and word transport                0.50 us at most
Pass lead, 64 core cycles                   1.28 us
Beamforming pass, 32,768 pixels at 50 MHz   655.36 us
Drain, 64 core cycles                       1.28 us
One angle                                   728.32 us at most
Eight angles                                5.827 ms at most, at least 171.6 frames/s
=========================================== ==========================================

The crossings are the trigger request from the sequencer into the ref domain,
the path of a word from the pins to the history and the report of the capture
to the sequencer. The last angle of a frame waits for frame_done in place of
the drain, a shorter wait.

A full frame is 32,768 IQ words of 4 bytes, or 131,072 bytes plus 64 headers
of 12 bytes (131,840 bytes). At 171.6 frames/s that is 22.6 MB/s against
42 MB/s for the bridge at 70 % of 60 MB/s. The host link offers a byte on every
usb cycle, so the bridge sets the rate. A full-rate readout takes 3.14 ms at
42 MB/s. The next frame's last pass waits for it, but comes at least 5.1 ms
after the frame ends, since seven angles and the eighth's lead, capture,
converter latency and pass lead take that long without the two bounded rows.
The frame rate is therefore the same at every decimation.

Sizes and margins
-----------------

=============================== ========================================== ==========================
Quantity                        Derivation                                 Margin
=============================== ========================================== ==========================
History depth                   2,048 samples x 32 ns = 65.5 us, a         covers the 5 cm frame
                                two-way path of 2,048 u, 5.05 cm deep
Delay word                      D < 2^17 in 1/16 sample; n < 2^13          n is compared with
                                                                           CAPTURE_LENGTH, so no wrap
Accumulator word                abs(t) < 2^24 x 255 / 2^12 < 2^20;         8 angles fit 24 bits with
                                eight angles < 2^23                        no saturation
Frame store                     64 x 512 x 18 bits = 32 x 1Kx18 EBR        one frame
EBRs                            64 history, 4 transmit, 2 apodization,     24 of 208 free (12 %) in
                                64 accumulator, 32 frame store,            the plan; 188 used in the
                                2 demodulator, 12 trace, 4 FIFO = 184      build with the table copies
Multipliers                     64 channel, 4 compounding, 16 demodulator  72 of 156 free
                                = 84
LUTs                            45,800 estimated of 83,640; 31,080 LUT4    45 % free in the plan,
                                in the build                               63 % in the build
Bridge                          22.6 MB/s of 42 MB/s (Frame timing)        46 % of the bridge free
Host link writes                one byte every usb cycle, 60 MB/s          19.4 MB/s above 22.6 MB/s
                                offered, 42 MB/s at the bridge             at the bridge's 42 MB/s
Readout window                  3.14 ms at 42 MB/s, 5.1 ms available       2.0 ms
                                (Frame timing)
Stream FIFO                     1,024 words of 36 bits                     one full-rate packet of
                                                                           515 words, 509 to spare
Response latency                one full-rate packet, 2,060 bytes, plus    49 us at 42 MB/s
                                the 12-byte response
=============================== ========================================== ==========================

The requirements give about 5.8 ms per eight-angle frame and roughly 170
frames/s, which the bounds of Frame timing meet. The marker check costs
about half its bound on average, and the full-size top-level run measures
5.816 ms a frame, 171.9 frames/s.

Utilization by unit
~~~~~~~~~~~~~~~~~~~

We count each unit of the plan's unit table in the synthesized design. The
table below is the output of ``make -C flow utilization`` at d721ddc, with the
receive aperture; the release 1.1 run at aec5d29 gave the same counts. That
target synthesizes the design a second time with its hierarchy kept and
counts the cells of every module into the unit of its instance, so a unit
contains its submodules. LUT4 counts the LUT sites taken, two for each carry
cell (CCU2C) and four for each 16 x 4 distributed RAM. The estimates and the
plan's block counts are shown as they stand.

====================================================================== ======= ======== ========== ======= ====== ==== ========== ====
Unit                                                                      LUT4 Estimate Difference      FF DP16KD Plan MULT18X18D Plan
====================================================================== ======= ======== ========== ======= ====== ==== ========== ====
LVDS capture, gearing, word alignment                                    5,000    5,500       -9 %   4,728      0    0          0    0
Banked sample history                                                        0    4,000     -100 %       0     64   64          0    0
Delay generator and transmit table                                      13,680   11,000      +24 %  13,257      4    4          0    0
Interpolation, apodization, channel sum                                  2,963   11,500      -74 %   6,222      2    2         64   64
Compounding accumulator                                                  2,420    2,500       -3 %     325     64   64          2    4
RF frame store                                                             567      300      +89 %      23     32   32          0    0
IQ demodulation and decimation                                           2,099    2,500      -16 %   2,364      2    2         16   16
Sequencer, sample-time base, registers, SPI, clock and memory wrappers   2,845    3,000       -5 %   2,078      6    0          0    0
Trace capture                                                            2,995    4,000      -25 %   1,382     12   12          0    0
Host bridge, register bus, stream mux                                    1,108    1,500      -26 %     854      2    4          0    0
Whole design                                                            33,677   45,800      -26 %  31,233    188  184         82   84
Flat synthesis                                                          32,434                      30,914    188              82
====================================================================== ======= ======== ========== ======= ====== ==== ========== ====

With its hierarchy kept the design counts 3.8 % more LUT4 and 1.0 % more FF
than the flow's flat synthesis, because module boundaries stop constant
propagation, the removal of unused outputs and the sharing of logic, and ABC
maps each module alone. nextpnr packs the flat netlist of the same RTL into
32,546 LUT4 on every seed, the flat count plus its route-through LUTs. The trace tap of every front end is
counted in the capture unit and the other taps in the unit that holds them.

The receive aperture grew the delay generator by 1,063 LUT4 and 1,570 FF and
the interpolation, apodization and channel sum by 224 LUT4 and 128 FF over
release 1.0 (12,617 and 2,739 LUT4, 11,687 and 6,094 FF), so the two grew by
1,287 LUT4 against the limit of 1,535 and by 1,698 FF against 1,778, with no
EBR or multiplier added. Of the FFs, 1,088 hold the complement of abs(dx) and
the side bits in the shadow and current registers and 384 carry the edge bits
to the weight register. Each compare is a carry chain of eight CCU2C on
a and the complement of abs(dx), so that no inverter stands ahead of it.

The units far from their estimates:

- The banked sample history is its 64 EBRs and no logic. The write address
  and window logic is in the capture unit, the read addresses come from the
  delay generator and the channel datapath takes the read data directly.
- Interpolation, apodization and channel sum need 2,963 LUT4, because the
  interpolation and apodization products are in the 64 MULT18X18D and the two
  16-input adder trees are carry chains of 692 LUT4, so the unit is mostly
  pipeline registers.
- The delay generator is 24 % over, from its 32 digit-recurrence square roots
  of 271 LUT4 each (8,672 in all) and the receive aperture (1,063).
- The RF frame store spreads 64 lines over 32 EBRs, so its 567 LUT4 are the
  select of one 18-bit word among 32 RAM outputs and the decode of the 64
  read and write enables.
- The host bridge, register bus and stream mux are 26 % under. Their
  1,108 LUT4 are the command parser with the restart logic, the response mux
  and register requests, the bridge-chip side, the stream FIFO, the register
  router and the stream arbiter. The stream FIFO holds its 1,024 words of 36 bits in two
  1K x 18 RAMs rather than the plan's four.
- The six EBRs of the sequencer row are the read copies of the transmit,
  apodization and mixer tables in the register file.

Subsystem structure
-------------------

=========================== ============================ =========================================================
Module                      Clock                        Content
=========================== ============================ =========================================================
beamformer                  all                          subsystem top level
reset_controller            osc                          power-on, pin and per-domain resets
sample_timebase             ref, core side ports         sample count, marker, trigger handshakes
frontend_capture (x4)       capN, core side ports        deserializers, gearbox, alignment, history RAMs
frontend_monitor            core                         clock presence, loss, realignment, masks, offsets
registers                   core                         register map, table write ports, status
sequencer                   core                         frame loop, parameter shadow, trigger and capture
                                                         requests, pixel issue with the line interlock
pixel_pipeline              core                         delay generator, history read, interpolation,
                                                         apodization, channel sum
frame_backend               core                         accumulator, frame store, line busy bits, readout
                                                         queue, IQ demodulator, stream packet writer
register_router             core                         register bus split to registers, SPI master and trace
trace_capture               core                         trace registers, probe select, trigger, buffer, dump
trace_fifo (x4)             capN, core                   CAPTURE_WORDS crossing of each front end
stream_arbiter              core                         line and trace packets into the stream FIFO
host_link                   usb, core side ports         bridge protocol, command parser, response and
                                                         stream mux, stream FIFO, register requests
=========================== ============================ =========================================================

Library cells and memory wrappers are in rtl/lib and rtl/mem for silicon and in
fpga/lib and fpga/mem for the FPGA. Every RAM wrapper reads synchronously: data
for the address presented at one rising edge is valid after the next, with no
output register. A read of the address being written in the same cycle returns
undefined data.

======================================= =================================================================
Cell or wrapper                         Function
======================================= =================================================================
lib_synchronizer #(WIDTH)               two-flop synchronizer per bit, for levels and toggles
lib_reset_synchronizer                  asynchronous assert, two-flop synchronous release
lib_clock_gate                          latch-based clock gate with enable
lib_clock_divider                       edge-clock stop and divide by 2 of a bit clock: outputs the
                                        gated edge clock and the divided clock (FPGA: ECLKSYNCB, CLKDIVF)
lib_deserializer                        1:4 double-data-rate input on the edge clock and divided clock,
                                        bit 0 the earliest (FPGA: IDDRX2F)
lib_input_delay                         fixed input delay (FPGA: DELAYG)
mem_dual_clock #(DEPTH, WIDTH)          write port on one clock, read port on another
mem_simple_dual_port #(DEPTH, WIDTH)    one write and one read port on one clock
======================================= =================================================================

Pixel bus
~~~~~~~~~

The sequencer drives the pixel bus into pixel_pipeline, which passes the same
side information through to frame_backend with the channel sum.

================ ====== =========================================================
Signal           Width  Meaning
================ ====== =========================================================
issue_valid      1      a pixel is issued this cycle
issue_line       6      line l
issue_depth      9      depth k
issue_angle      3      angle index a within the frame
issue_first      1      first angle of the frame (overwrite)
issue_last       1      last angle of the frame (to the frame store)
pass_start       1      one-cycle pulse at least 64 cycles before a pass's first pixel
sum_valid        1      a channel sum leaves pixel_pipeline
sum_value        26     channel sum S
sum_line ...     -      sum_line, sum_depth, sum_angle, sum_first and sum_last, the issue
                        fields, delayed
================ ====== =========================================================

pixel_pipeline also takes the frame's DEPTH_START, DEPTH_STEP, LINE_START,
LINE_STEP, COLUMN_PITCH, CAPTURE_LENGTH, APERTURE_ENABLE, APERTURE_SLOPE,
APERTURE_MIN and a 32-bit channel enable, all held through a pass, and has the write ports of the transmit and apodization tables.
It drives a read address into the even and the odd history bank of every
column (10 bits each) and takes their data (18 bits each) one cycle later. It
also serves one history readback at a time while no pass runs.

Control ports
~~~~~~~~~~~~~

All of these are in the core domain. A pulse lasts one cycle.

====================================== ======================== ===============================================
Signal                                 From, to                 Meaning
====================================== ======================== ===============================================
capture_request                        sequencer, capture       pulse: trigger and capture one acquisition
capture_set[3:0]                       sequencer, capture       front ends that take part, held
capture_done                           capture, sequencer       pulse: every front end of capture_set that is
                                                                still unmasked has written CAPTURE_LENGTH and
                                                                passed the marker check after it
capture_aborted                        capture, sequencer       pulse: a ref reset cancelled the acquisition,
                                                                which the sequencer repeats
fe_usable[3:0]                         monitor, sequencer       clock present, aligned, arrival not ambiguous
fe_lost[3:0]                           monitor, sequencer       level: clock absent, check failed or arrival
                                                                ambiguous, masked at once
fe_aligned[3:0], fe_clock_present[3:0] monitor, registers       STATUS fields
event_clock_lost[3:0],                 monitor, registers       pulses into STICKY
event_offset_changed[3:0],
event_check_error[3:0],
event_ref_reset
fe_offset[4 x 16]                      monitor, registers       FE_OFFSET, the offset in use
fe_realign[3:0]                        registers, monitor       pulse from CONTROL.FE_REALIGN
fe_hold_reset[3:0]                     monitor, reset control   hold the capture domain in reset
start_offset[15:0], capture_length     registers, capture       shadowed by the sequencer, held during capture
[11:0], trigger_lead[15:0],
adc_latency[7:0]
nominal_phase[4 x 3]                   registers, monitor       NOMINAL_PHASE, not shadowed
nominal_phase_write[3:0]               registers, monitor       pulse on a write of NOMINAL_PHASE f
transmit_write, transmit_address[11:0] registers, pipeline      transmit table write port
transmit_data[15:0]
apodization_write, apodization_address registers, pipeline      apodization table write port
[10:0], apodization_data[7:0]
readback_request, readback_column[4:0] registers, pipeline      history readback while no pass runs; answered
readback_index[10:0], readback_valid,                           by readback_valid with readback_data
readback_data[11:0]
mixer_cos_write, mixer_sin_write,      registers, backend       mixer table write ports
mixer_address[8:0], mixer_data[17:0]
fir_coefficients[7 x 18]               registers, backend       h0 to h6, h0 in the low bits
angle_weights[8 x 8]                   sequencer, backend       shadowed ANGLE_WEIGHT, angle 0 in the low bits
frame_info_number[31:0],               sequencer, backend       readout parameters of the frame whose last pass
frame_info_lines[6:0],                                          runs, held from the first pixel of that pass to
frame_info_depths[9:0],                                         the first pixel of the next frame's last pass;
frame_info_decimation[1:0],                                     lost and flagged keep gathering until the
frame_info_masked[3:0],                                         frame's frame_done
frame_info_lost[3:0],
frame_info_flagged
frame_done                             backend, registers       pulse: a frame entered the readout queue
line_busy[63:0]                        backend, sequencer       line holds unread data
readout_drained                        backend, registers       queue empty and nothing left in the readout
sequencer_idle                         sequencer, registers     no frame in progress
run, single                            registers, sequencer     CONTROL.RUN, pulse from CONTROL.SINGLE
====================================== ======================== ===============================================

Stream words
~~~~~~~~~~~~

frame_backend writes line packets and trace_capture writes trace packets into
the stream FIFO of host_link as 36-bit words, through stream_arbiter. Bits
[35:32] are a tag: 1 for header word 0 (TYPE in [7:0], LENGTH in [23:8]), 2 for
WORD_A, 3 for WORD_B, 0 for a payload word. The three header words come first,
then LENGTH / 4 payload words. A writer starts a packet only when the FIFO has
room for all of it (stream_free) and the far side is ready (stream_ready), and
at least three cycles after its own last word, because words written three or
more cycles before a start show in stream_free. When stream_ready falls
frame_backend abandons the open packet and sets RESTART in its next one. Its
first packet after its own reset also carries RESTART.

Each writer reports a pending level (a packet waits to start) and an open level
(from the start through the cycle of the packet's last word). The arbiter
passes stream_free to one writer, the owner, and zero to the other, so only the
owner can start. When the other writer is pending and the owner has no packet
open and has sent one since it took over, or is not pending, the arbiter
withdraws stream_free for a cycle. If the owner started a packet in that cycle
it keeps the stream until the packet ends, and otherwise the other writer
becomes the owner and sees stream_free three cycles after the last word
written. While no dump runs frame_backend stays the owner and sees stream_free
unchanged.

Register bus
~~~~~~~~~~~~

host_link issues one register request at a time in the core domain
(reg_request pulse with reg_write, reg_address[15:0] and reg_write_data[31:0])
and waits for the reg_response pulse with reg_status[7:0] and
reg_read_data[31:0]. registers answers every request within 64 core cycles.

Verification
------------

The bit-exact model in model/ writes each test case into a folder of plain
text files, which the unit testbenches and the top-level testbench read.

==================== ===============================================================================
File                 Content
==================== ===============================================================================
case.txt             one KEY=value per line: LINES, DEPTHS, ANGLES, CAPTURE_LENGTH, DECIMATION,
                     START_OFFSET, ADC_LATENCY, FRAMES, SEED
registers.txt        the host's writes before the first frame, one per line: hex address and hex
                     data (tables included, frame parameters last)
channels.hex         the captured samples: for each angle a, history address i and column j in that
                     order, one 12-bit two's complement value of 3 hex digits per line
channel_sum.hex      S for each angle, line and depth in that order, 7 hex digits (26-bit two's
                     complement)
frame_store.hex      r for each line and depth, 5 hex digits (18 bits)
iq.hex               the IQ words of the frame, by line, then by output depth, 8 hex digits
                     (Q in the upper half)
==================== ===============================================================================

A frame of a case uses the same channel data for every frame, so the expected
IQ of every frame is iq.hex. Samples outside the captured window are not
defined by the case, and the testbench fills them with noise.
