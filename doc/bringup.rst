Saraburi-rca board bring-up
===========================

The beamformer takes four 8-channel front ends over LVDS, triggers the pulser,
beamforms each angle and sends IQ line packets to the host over the USB FIFO
bridge. Everything the host does goes through the command link and the
register map of the interface specification (`Register map
<interface.rst#register-map>`__, `Packets <interface.rst#packets>`__). This
note gives the order of the steps on a new board and what to look at in each.

Power-on and link
-----------------

After configuration the FPGA holds every domain in reset until its PLL has
been locked for 128 oscillator cycles. status_led[0] shows the PLL lock and
status_led[1] lights while frames run.

The host then brings up the link by the start procedure of the interface
document, `Host link <interface.rst#host-link>`__, the same sequence that a
host uses when it restarts at any point of the stream. We check the link by
reading ID (0x52430001) and STATUS.PLL_LOCK. The host package does both with
one command, which also reports each front end and STICKY and exits with 1
on any problem (host software notes, From power-on to a first image):

.. code-block:: sh

   python3 -m host --transport board bring-up

A core reset returns every register but NOMINAL_PHASE to its default. After a
response with status RESET, a resynchronization of the link or a line packet
with RESTART, the host must therefore read back or rewrite its settings.
The host package keeps a shadow of the state registers it wrote and
rewrites those that differ, never a command register (host software notes,
Errors and recovery).

Front ends
----------

Each front end is configured over its own SPI port through SPI_COMMAND and
SPI_STATUS, and SPI_POWER_DOWN drives its fe_power_down pin. Once a bit clock
runs, the front end aligns with no host access, and STATUS shows
FE_CLOCK_PRESENT and then FE_ALIGNED for it. The host commands retry an
SPI_COMMAND answered BUSY and wait for SPI_BUSY to clear:

.. code-block:: sh

   python3 -m host --transport board spi write 2 0x10 0x0003
   python3 -m host --transport board spi read 2 0x10
   python3 -m host --transport board spi power-down 0x8

The first alignment after configuration uses NOMINAL_PHASE at its default of
3, which labels every sample correctly for a transport skew from the word
edge (4.0 ns plus the marker's delay d with the bit clock as sent, and 1.33 ns
plus d with it inverted, specification, Word edges) up to 32 ns above it, and
one sample early below the edge. The board's d has not been measured. The
arrival reference keeps whatever
label that alignment gave, through the board reset pin, every domain reset and
FE_REALIGN, so a wrong label stays until the host writes NOMINAL_PHASE. For
every front end whose skew is outside the window of P = 3, the host therefore:

#. writes NOMINAL_PHASE for that front end with the value for the board's
   skew, which also invalidates its arrival reference,
#. writes CONTROL with the FE_REALIGN bit of that front end set,
#. waits for FE_ALIGNED and reads FE_OFFSET (ADC_LATENCY + 1 + k).

Note that a write of CONTROL sets RUN and TRIGGER_ENABLE as well, so a write
of FE_REALIGN must carry their present values. NOMINAL_PHASE survives every
reset but the configuration reset, so this step is repeated after every
configuration only. P counts sixths of a sample (5.33 ns), and the
specification gives the window of P = 3 alone, so the value chosen for a board
is confirmed with a known input as below. The specification explains the rule
(Labelling samples in the capture domain, Arrival reference), and the README
lists it under the known issue "Nominal phase at bring-up".

We confirm the label with a known input. After a frame, HISTORY_SELECT and
HISTORY_DATA read any column's captured samples while the sequencer is idle.
History address 0 must hold the sample taken START_OFFSET samples after the
trigger instant.

The host's ``calibrate`` command runs these steps for every NOMINAL_PHASE
from 0 to 5, with a SINGLE frame and the history of two columns of the front
end after each realignment, writes the phase whose window is best centred on
the skew, and confirms it after one more FE_REALIGN (host software notes,
Calibration). On the board the known input is the pulser trigger fed into a
channel, whose first high sample must fall at a history address that the
analog path sets and that is still to be measured:

.. code-block:: sh

   python3 -m host --transport board calibrate 0 1 2 3 --pulse-at 1

The single steps are register commands. A write of CONTROL by field keeps
RUN and TRIGGER_ENABLE as they are:

.. code-block:: sh

   python3 -m host --transport board registers write NOMINAL_PHASE 4 --index 2
   python3 -m host --transport board registers write CONTROL FE_REALIGN=4
   python3 -m host --transport board registers read FE_OFFSET --index 2

Tables and frame parameters
---------------------------

The frame parameters (0x0010 to 0x002F) can be written at any time and take
effect at the start of the next frame. The transmit, apodization and mixer
tables and FIR_COEFF are not shadowed, so they are written only while
STATUS.TABLES_WRITABLE is set (sequencer idle and readout drained). A table
write at any other time is answered BUSY, changes nothing and sets
STICKY.TABLE_WRITE_REFUSED. Table reads return the stored value, so a table
can be read back after it is written. The bit-exact model writes a complete
programming sequence for a case (``registers.txt``, specification,
Verification).

The host's ``program`` command writes a probe's setup in that order: it
checks every value against its range first, clears RUN and waits for
TABLES_WRITABLE, writes, and reads back every entry written (host software
notes, Programming from a setup).

.. code-block:: sh

   python3 -m host --transport board program probe.toml

Receive aperture
----------------

The aperture is off after a reset, so the first images on a new board are
those of the full array. It is set with APERTURE_CONTROL (APERTURE_SLOPE =
round(2^14 / F) and APERTURE_ENABLE) and APERTURE_MIN, and it takes effect at
the next frame like the other frame parameters (specification, Receive
aperture). In a host setup it is the ``[aperture]`` section, with
``f_number`` and ``min``.

We choose the F-number from the columns' angular response. A column that
still receives well at a half-angle theta off its axis supports F = 1 / (2 x
tan(theta)), so a column usable to 30 degrees gives F = 0.87 and one usable
to 20 degrees gives F = 1.37. A larger F-number narrows the shallow aperture,
which lowers the near-field clutter and widens the shallow point spread
function. F = 1.5 (10,923, the reset value) suits the test probe, whose
columns are at 0.49 wavelength pitch.

APERTURE_MIN sets the aperture near the face of the probe, where z / (2F) is
below a pitch. It should be at least one COLUMN_PITCH (98 for the test
probe, the reset value): below half a pitch, a shallow pixel between two
columns has no column inside and is black, and a pixel with only one column
inside is formed by that column alone at half weight.

An edge column takes W >> 1, so a column whose apodization weight is 1 gives
nothing while it is an edge. The model's default table is a Hann window over
the array with W = 1 on the end columns, so with the aperture on, lines 0, 1
and 63 are black at the shallowest depths, where an end column is their only
column inside. A table meant for use with the aperture should keep W >= 2
wherever a column can be an edge. The host refuses a setup with the aperture
on and an end column of weight 1 unless it sets
``aperture.allow_end_weight = true``.

On a line at x_line the aperture covers the whole array once a reaches past
both virtual columns, at z = 2F x (abs(x_line) + 33 x COLUMN_PITCH / 2).
With the default grid and F = 1.5 that is 1.5 cm on the centre lines and 2.9
cm on the outermost lines, and below those depths the image equals the image
with the aperture off.

We check the aperture on a board in three steps:

#. Trace the column-valid probe point of one column on one line. Column j
   turns valid at the first depth with abs(dx_j) <= a(z), so the depth index
   of the first valid entry can be computed from the registers, and it should
   not move with the transmit angle.
#. Image a wire or point phantom at a shallow depth and one below the full
   aperture depth, with APERTURE_ENABLE clear and set. The deep target must
   give the same IQ words both ways, and the shallow one a wider lateral
   width with the aperture on, close to the model's width for the same
   registers.
#. For a bit-exact check, run SINGLE frames of one angle, read the captured
   samples of every column back through HISTORY_SELECT and HISTORY_DATA, and
   run the bit-exact model on them with the same registers. Every IQ word of
   the line packets must equal the model's.

With the host, the first step is a DELAY trace of column J triggered on line
L at depth 0, the second two acquisitions from setups that differ only in
``[aperture]``, and the third a script, since ``Device.read_history`` reads
the captured samples of any columns after a frame:

.. code-block:: sh

   python3 -m host --transport board trace --probe DELAY --column 5 --trigger line,depth \
       --position 0,10,0 --post 600 --out delay.npz
   python3 -m host --transport board acquire wire_off.toml --frames 1 --out off.npz
   python3 -m host --transport board acquire wire_on.toml --frames 1 --out on.npz

Frames
------

CONTROL.TRIGGER_ENABLE drives pulser_enable, up to 3 ref cycles late.
CONTROL.SINGLE runs one frame and CONTROL.RUN runs frames until it is cleared.
A SINGLE written while a frame is in progress runs one more frame after it,
and further SINGLEs before that frame starts add none.
Each frame sends LINES line packets, and FRAME_COUNT counts the frames
completed. The header of every line packet names the front ends masked and
lost during the frame, and carries FLAGGED after a ref reset and RESTART on
the first line after a break in the stream.

A host that stops reading holds the frames back without losing one, because
the sequencer waits for the lines it would overwrite. To change the tables,
the host clears RUN and waits for TABLES_WRITABLE.

The host's ``acquire`` command sets TRIGGER_ENABLE and RUN, saves the frames
with their marks (missing line, restart, flagged, padded, lost) and draws a
quick-look picture, and clears RUN after the last frame:

.. code-block:: sh

   python3 -m host --transport board acquire --frames 8 --out frames.npz --picture frame.png

Trace
-----

The trace records one probe point into a buffer of 4,096 entries and sends it
as trace packets between line packets.

#. While TRACE_STATUS shows IDLE or DONE, write TRACE_PROBE, TRACE_TRIGGER and
   the match registers (TRACE_FRAME, TRACE_POSITION, TRACE_VALUE,
   TRACE_VALUE_MASK), and TRACE_POST for the entries kept after the trigger.
#. Write TRACE_CONTROL.ARM. TRACE_STATUS goes to ARMED, to TRIGGERED at the
   trigger and to DONE after TRACE_POST more entries. FORCE makes the next
   entry the trigger and STOP ends the recording at once.
#. In DONE, write TRACE_CONTROL.DUMP and collect trace packets until the one
   with the last-packet bit. TRACE_TRIGGER_AT gives the dump index of the
   trigger entry.

CAPTURE_WORDS labels are ref counts, and TRIGGER_TIME, the count at the last
pulser trigger, relates them to that trigger (specification, Probe points).

The host's ``trace`` command takes these steps, runs frames while the trace is
armed, decodes every entry into the fields of its probe point and saves the
dump with TRIGGER_TIME. It exits with 1 if the dump is void, for example cut
by a core reset (host software notes, Trace):

.. code-block:: sh

   python3 -m host --transport board trace --probe CAPTURE_WORDS --column 9 --force \
       --post 2000 --out words.npz

A usb reset during a dump leaves the trace DONE, so it can be dumped again. A
core reset clears it. The probe points and entry formats are in the
specification (Trace capture).

Flags
-----

STICKY bits are set by events and cleared by writing 1 (RW1C). STATUS shows
the present state.

========================== ==========================================================================
Flag                       Meaning and action
========================== ==========================================================================
STICKY.FE_CLOCK_LOST       a bit clock stopped for 1 us or more. The eight channels were masked, and
                           the front end realigns by itself when the clock returns and is unmasked at
                           the next frame.
STICKY.FE_OFFSET_CHANGED   a realignment found the arrival too far from its reference to label it
                           safely. The front end stays masked until the host writes FE_REALIGN for
                           it, which realigns it by NOMINAL_PHASE.
STICKY.FE_CHECK_ERROR      a marker or frame-line check failed, from a slipped word or a short gap. It
                           is handled as a clock loss, and LOST in the header names the front end.
STICKY.REF_RESET           the ref domain was reset. The angle was captured again and the frame is
                           FLAGGED.
STICKY.TABLE_WRITE_REFUSED a table or FIR write was refused with BUSY.
STICKY.BAD_OPCODE          the link received an unknown opcode, which got no response.
STATUS.FE_CLOCK_PRESENT    the bit clock of each front end is running.
STATUS.FE_ALIGNED          each front end is aligned and labelling samples.
STATUS.FE_MASKED           each front end's channels are left out of the sum.
FE_OFFSET                  the sample offset in use. It moves by one when the skew drifts across a
                           word edge, with sample zero unchanged.
========================== ==========================================================================

FE_MASK lets the host mask a front end itself.

``python3 -m host status`` reads STATUS and STICKY by field, and
``bring-up --clear-sticky`` clears STICKY after reporting it.

Clocks and resets
-----------------

The specification gives the full plan (`Clocks <specification.rst#clocks>`__,
`Resets <specification.rst#resets>`__). In short:

========== ========== ==================================================== ==============================
Clock      Frequency  Source                                               Clocks
========== ========== ==================================================== ==============================
osc        31.25 MHz  board oscillator, through its own global buffer      reset controller
ref        31.25 MHz  PLL CLKOP, phase-locked to the oscillator            sample count, trigger, marker
core       50 MHz     PLL CLKOS                                            beamforming, registers
cap0-3     93.75 MHz  front end's 187.5 MHz bit clock divided by 2         capture, history writes
usb        60 MHz     usb PLL CLKOP, locked to the bridge's CLKOUT         bridge protocol
usb sample 60 MHz     usb PLL CLKOS, 10.42 ns after usb                    usb input samples only
========== ========== ==================================================== ==============================

Every domain has its own reset, asserted asynchronously and released in its
own domain. DOMAIN_RESET asserts one for 32 oscillator cycles.

=============== ======================================== ==============================================
Reset           Asserted by                              Effect
=============== ======================================== ==============================================
ref             DOMAIN_RESET bit 0                       sample count restarts, every front end
                                                         realigns, the angle is captured again and the
                                                         frame is FLAGGED
core            DOMAIN_RESET bit 1                       frame lost, registers to their defaults but
                                                         NOMINAL_PHASE, open command answered RESET,
                                                         next line packet has RESTART
capN            DOMAIN_RESET bits 4 to 7, a lost clock   that front end masked until it realigns
usb             DOMAIN_RESET bit 2, usb PLL unlocked,    link in hunt state, the host resynchronizes
                bridge clock stop
pin (reset_n)   board reset                              every domain, and the capture clock dividers
                                                         restart. NOMINAL_PHASE and arrival references
                                                         kept.
configuration   FPGA configuration                       as the pin, and NOMINAL_PHASE returns to 3 and
                                                         the arrival references are cleared
=============== ======================================== ==============================================

Pins and banks
--------------

The `pin and bank plan <pins.rst>`__ gives every pin. The LVDS pairs of front
ends 0 and 1 share bank 6 on the left and those of front ends 2 and 3 bank 3 on
the right, with their SPI and power-down pins in banks 7 and 2 at 2.5 V. The
USB FIFO (bank 1) and the oscillator (bank 0) are on the top and the board
reset, pulser lines and LEDs on the bottom (bank 4), all at 3.3 V.

Floorplan
---------

``flow/floorplan.py`` runs in nextpnr before placement and constrains two
things:

* The history RAMs of each front end are held in a rectangular region beside
  the bank of its LVDS pads. The region spans the rows of the front end's pads
  with 8 rows either side and grows inward from the die edge until it holds
  two EBR sites for each of its 16 RAMs.
* The registers that sample usb_data and the bridge clock toggle are fixed in
  the fabric row next to their own pads, so that their routed delay from the
  pad stays inside the window of the USB budget.

The capture logic itself is left free, because the placer did not finish
with it constrained (run record of the floorplan, ``runs/2026-12-21-floorplan``).
