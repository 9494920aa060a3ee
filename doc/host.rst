Saraburi-rca host software
==========================

The host package, ``host``, brings a board up, programs it from a probe's
setup, takes frames and traces, and saves them. It is written from the
interface specification and the specification alone. The same code runs on
the board, through the bridge chip in 245-style synchronous FIFO mode, and
against the RTL, through the top-level testbench in its external-host mode.
Every timer of the link protocol is counted in link time, which the transport
gives: simulated time in simulation and a monotonic clock on the board.

The package is built in layers, each usable on its own:

========== ================== ==========================================================
Layer      Module             Content
========== ================== ==========================================================
Transport  host.transport     byte pipe, link clock, recording and replay
           host.sim           external-host testbench
           host.board         bridge chip through pyftdi, imported only here
Codec      host.codec         command encoding, packet headers, packet parser
Link       host.link          start procedure, command window, reader, demultiplexer
Registers  host.registers     register table, reads and writes by name, shadow
Operations host.frames        frame assembler and frames
           host.trace         trace set-up, dump assembler, entry decoding
           host.setup         setup file, range checks, tables through the model
           host.device        bring-up, SPI, calibration, programming, acquisition
Files      host.files         frame and trace archives
Command    host.__main__      ``python3 -m host``
========== ================== ==========================================================

Interfaces
----------

Transport
~~~~~~~~~

A transport is a full-duplex byte pipe with a link clock. Link time is in
seconds, as a float, and only moves forward.

=============================== ================================================================
Method                          Behaviour
=============================== ================================================================
``now()``                       link time in seconds
``write(data)``                 hands every byte to the bridge and returns when the last one is
                                in the bridge's receive buffer. It blocks in link time while
                                that buffer is full, as the board's write does. Bytes from the
                                FPGA that arrive meanwhile are kept for ``read``.
``read(limit)``                 returns the bytes that have arrived by ``now()``, at most
                                ``limit``, without waiting
``wait(seconds, until_data)``   lets link time pass. With ``until_data`` it returns as soon as
                                a byte has arrived, or at the end of ``seconds``
``close()``                     ends the session
=============================== ================================================================

``host.transport.Recorder`` wraps any transport and keeps both byte streams
with their link times. ``host.transport.Replay`` plays a recorded stream:
``read`` and ``wait`` follow the recorded times, and ``write`` keeps what it
is given for comparison with the recording.

Simulation protocol
~~~~~~~~~~~~~~~~~~~

``host.sim.SimTransport`` starts the top-level testbench with
``+tests=external`` and talks to it over two named pipes in ASCII lines. The
simulation stands still while it waits for a line, so the host's own run time
never shows in link time.

================================ ==================================================================
Line from the host               Reply and action
================================ ==================================================================
``W <hex>``                      none; the bytes join the queue of the bridge's host side
``S <until_ps> <stop>``          runs to ``until_ps``, earlier at the first byte delivered to the
                                 host (``stop`` 1), once the host queue is empty (``stop`` 2), or
                                 once bytes have come and paused for 100 ns or reached 512
                                 (``stop`` 3, a wait for data)
``B <action> <arguments>``       runs a testbench action (below), then replies
``Q``                            replies, then ends the simulation with its summary
================================ ==================================================================

Every reply is one line, ``T <now_ps> <queued> <hex>``, giving the simulated
time, the host bytes not yet in the bridge's receive buffer and the bytes
delivered to the host since the last reply (``-`` for none). An action that
the testbench does not know is answered ``E <message>``.

Testbench actions are for tests only, and the host package never sends them:
``board_reset``, ``configuration_reset``, ``core_reset``, ``fe_clock <f> <0|1>``,
``fe_skew <f> <ps>``, ``txe_pattern <name>``, ``rxf_pattern <name>``,
``host_rate <MB/s>``, ``latency_timer <us>``, ``image <n>``,
``usb_clock <0|1>`` and ``wait_written <type> <min_left> <timeout_us> [<line>]``.
Each acts at once except ``wait_written``, which runs the simulation until the
FPGA is writing the payload of a packet of that type (of that line, for a line
packet) with at least ``min_left`` payload bytes still to come, whatever the
host has received of it, and is refused after ``timeout_us``. It times an event
against the FPGA's stream, which the host sees up to a USB packet or a flush
later. No pin resets the core alone, so ``core_reset`` forces the core
reset request inside the FPGA for as long as a DOMAIN_RESET write holds it,
a core reset that no command asked for (not on the synthesized netlist, where
it is answered ``E``). The testbench answers ``usb_clock`` with ``E``, since
the bridge model has no clock stop held by the host.

Public API
~~~~~~~~~~

A script works through ``host.Device``:

.. code-block:: python

   import host

   transport = host.open_transport("sim:build/top/cases/short")   # or "board", "replay:FILE"
   device = host.Device(transport)
   device.start()                                  # link start procedure
   report = device.bring_up()                      # ID, PLL lock, front ends, STICKY
   setup = host.Setup.load("probe.toml")
   device.program(setup)                           # range checks, tables, read-back
   for frame in device.acquire(frames=4):
       print(frame.number, frame.marks, frame.iq.shape)
   device.registers.write("CONTROL", RUN=0)        # read-modify-write by field

================================================ ==============================================================
Call                                             Result
================================================ ==============================================================
``Device.start()``                               runs the start procedure with its retries, raises ``LinkError``
                                                 after the last, and restores the shadow after a restart
``Device.registers.read(name, index=0)``         register value; ``read_fields`` gives a dict of its fields
``Device.registers.write(name, value=None,``     writes a value, or the named fields by read-modify-write;
``index=0, **fields)``                           raises ``CommandError`` with the response status
``Device.bring_up()``                            ``BringUpReport`` with ID, PLL lock, front ends present,
                                                 aligned and masked, STATUS and STICKY by field name
``Device.spi_read(f, address)``                  front-end register, with BUSY retries
``Device.spi_write(f, address, value)``          front-end register write, with BUSY retries
``Device.power_down(mask)``                      SPI_POWER_DOWN
``Device.calibrate(f, known_input=None,``        ``Calibration`` with the chosen NOMINAL_PHASE and its evidence,
``columns=None)``                                from a ``KnownInput`` (Calibration below)
``Device.program(setup)``                        checks every value, writes the tables and registers, reads
                                                 back every entry written
``Device.acquire(frames, timeout)``              iterator of ``Frame``
``Device.trace``                                 ``set_up``, ``arm``, ``stop``, ``force``, ``wait``, ``dump``
``Device.statistics()``                          link statistics as a dict, with the restores and the frame
                                                 counts
``Device.stop()``                                clears RUN, waits for TABLES_WRITABLE and a quiet stream
``Device.restore()``                             rewrites the state registers that differ from the shadow
================================================ ==============================================================

A ``Frame`` has ``number``, ``iq`` (complex64, lines by output depths, I in
the real part), ``lines`` (one WORD_B per line, or -1 for a line that did not
arrive), ``decimation``, ``masked``, ``lost`` and ``marks``. ``marks`` is a
set of ``missing_line``, ``restart``, ``flagged``, ``padded`` and ``lost``,
and a frame is delivered marked, never patched. A RESTART on the first line
of a frame puts the break before that frame, so it marks the line received
before it as padded and leaves the frame unmarked if its other lines arrive.
The first frame after power-on carries such a RESTART.

Register table
~~~~~~~~~~~~~~

``host.registers.TABLE`` lists every register and table of the register map
with its name, address, count (for tables and indexed registers), access
type (RO, RW, RW1C, WO), reset value, fields, and class. The class decides
what the shadow keeps:

========= =================================================================== ===========
Class     Registers                                                           Shadowed
========= =================================================================== ===========
state     frame parameters, ANGLE_WEIGHT, NOMINAL_PHASE, HISTORY_SELECT,      yes
          FIR_COEFF, the tables, SPI_POWER_DOWN, TRACE_PROBE to TRACE_POST,
          RUN and TRIGGER_ENABLE of CONTROL
command   DOMAIN_RESET, TRACE_CONTROL, SPI_COMMAND, SINGLE and FE_REALIGN     no
          of CONTROL
status    ID, STATUS, STICKY (write-one-to-clear), FRAME_COUNT,               no
          TRIGGER_TIME, FE_OFFSET, HISTORY_DATA, SPI_STATUS, TRACE_STATUS,
          TRACE_TRIGGER_AT
========= =================================================================== ===========

The host set compares the table with the RTL through the simulation: every
register's reset value is read after a board reset, a write to each RO
register must answer READ_ONLY, and an address outside the table must
answer BAD_ADDRESS. A codec test compares the table with the register map of
the interface specification.

Setup file
~~~~~~~~~~

A setup is a TOML file. Keys that are left out take the model's defaults
(``model.tables.default_frame``), and every value is checked against the
specification's range before anything is written.

=============================== ======================== ==============================================
Section, key                    Register or table        Content
=============================== ======================== ==============================================
``frame.lines``                 LINES                    1 to 64
``frame.depths``                DEPTHS                   16 to 512, multiple of 16
``frame.angles``                ANGLES                   1 to 8
``frame.capture_length``        CAPTURE_LENGTH           16 to 2048, even
``frame.decimation``            DECIMATION               0 to 3
``geometry.*``                  DEPTH_START, DEPTH_STEP, in 1/16 unit, or ``"fitted"`` and
                                LINE_START, LINE_STEP,   ``"centred"`` for the model's choice
                                COLUMN_PITCH
``timing.*``                    START_OFFSET,            samples and ref cycles
                                TRIGGER_LEAD,
                                ADC_LATENCY
``apodization.window``          APODIZATION              ``hann`` (default), ``rectangular``, or a list
                                                         of 32 weights from 0 to 1
``angles.weight``               ANGLE_WEIGHT             one u8, or a list of eight
``aperture.f_number``           APERTURE_CONTROL         F-number, or absent for the aperture off
``aperture.min``                APERTURE_MIN             u15, 1/16 unit
``aperture.allow_end_weight``                            ``true`` to accept an end column of weight 1
                                                         with the aperture on (Programming from a
                                                         setup)
``front_ends.mask``             FE_MASK                  four bits
=============================== ======================== ==============================================

The transmit table, the mixer and the FIR come from the model's own table
generation (``model.tables.build``) for the frame that the setup gives.

Frame and trace files
~~~~~~~~~~~~~~~~~~~~~

Frames and traces are saved as NumPy archives (``.npz``). Each holds a
``format`` string, the setup as TOML text, the frame registers as read back,
and the link statistics as JSON text.

============================= =============================================================
Frame archive array           Content
============================= =============================================================
``format``                    ``saraburi-rca frames 1``
``iq``                        complex64, frames by lines by output depths
``number``                    int64, frame number of each frame
``lines``                     int64, WORD_B of each line, -1 where it did not arrive
``marks``                     uint8 per frame, bit 0 missing_line, 1 restart, 2 flagged,
                              3 padded, 4 lost
``decimation``, ``masked``,   uint8 per frame, from the line headers
``lost``
``time``                      float64, link time of each frame's last line
``setup``, ``registers``,     TOML and JSON text
``statistics``
============================= =============================================================

============================= =============================================================
Trace archive array           Content
============================= =============================================================
``format``                    ``saraburi-rca trace 1``
``entries``                   uint64, the 54-bit entries in dump order
``probe``, ``column``         probe point and column of the dump
``trigger_index``,            WORD_B of the dump
``trigger_seen``, ``dumps``
``word_a``, ``word_b``         the first packet's header words
``void``, ``problems``        whether the dump is void, and why (JSON text)
``status``, ``trigger_at``,   TRACE_STATUS before the dump (JSON text), TRACE_TRIGGER_AT and
``trigger_time``              TRIGGER_TIME, -1 where not read
``field_<name>``              one array per named field of the probe point's entry
============================= =============================================================

Installing
----------

The package needs Python 3.11 and NumPy, and it imports the bit-exact model
(``model``) for the tables, so we run it from the repository's root. The
board transport needs pyftdi as well, which only ``host.board`` imports, so
the other transports run without it. The simulation transport needs the
Verilator build of the top-level testbench and the short cases, which
``make -C tests/host testbench`` makes.

Every command has its own help:

.. code-block:: sh

   python3 -m host --help
   python3 -m host acquire --help

Transports
----------

Every command takes the transport with ``--transport``, or from the
environment variable ``SARABURI_TRANSPORT``.

============================== ============================================= ======================
Transport                      Link                                          Link time
============================== ============================================= ======================
``board``, ``board:URL``       the bridge chip in 245-style synchronous      monotonic clock
                               FIFO mode through pyftdi, URL being pyftdi's
                               device URL
``sim:CASE_DIR[,+plusarg...]`` the top-level testbench in its external-host  simulated time
                               mode, on a case folder written by the model
``replay:FILE``                a recorded session, played at its recorded    recorded time
                               times
============================== ============================================= ======================

The simulation transport runs the Verilator testbench in ``build/top``
(``make -C tests/top build/top/verilator/tb_top``), or the binary named by
the environment variable ``SARABURI_SIM_BINARY``.

Every timer of the package runs in link time, so the same commands run
unchanged on the board and in simulation. In simulation the host cannot slow
the link, and a run shows nothing of the host's own speed.

From power-on to a first image
------------------------------

After configuration the FPGA holds every domain in reset until its PLL has
locked, and each front end aligns by itself once its bit clock runs. We then
take these steps, each a command.

#. Link and bring-up. The start procedure runs, and the report gives ID,
   PLL_LOCK, each front end present, aligned and masked, its FE_OFFSET and
   NOMINAL_PHASE, and STICKY. It exits with 1 and names each problem.

   .. code-block:: sh

      python3 -m host --transport board bring-up --clear-sticky

#. Front-end registers. Each front end is set through its SPI port with the
   values of its data sheet, which this note does not give.

   .. code-block:: sh

      python3 -m host --transport board spi write 0 0x10 0x0003
      python3 -m host --transport board spi read 0 0x10

#. Calibration of NOMINAL_PHASE for each front end (Calibration, below).
   It is needed once after each configuration of the FPGA.

#. Programming from the probe's setup (Programming from a setup).

   .. code-block:: sh

      python3 -m host --transport board program probe.toml

#. Frames, saved with a quick-look picture.

   .. code-block:: sh

      python3 -m host --transport board acquire --frames 4 --out frames.npz --picture frame.png

The same steps in a script use ``host.Device`` (Public API). The simulation
runs them on the short case, for example
``python3 -m host --transport sim:build/top-tests/cases/short acquire tests/cases/host_setup_short.toml --frames 2 --out frames.npz``.

Calibration
-----------

A front end's first alignment after configuration labels its samples by
NOMINAL_PHASE P, and P labels correctly only for the skews of its window,
the 32 ns from e + (3 - P) x 5.33 ns, where e is the word edge
(specification, Word edges). A front end outside the window of P = 3
images one sample off with no flag, so we find P for each front end from a
known input, as the bring-up notes give it (Front ends).

``Device.calibrate(f)`` and the ``calibrate`` command do the following:

#. Clear RUN and wait until the tables are writable and the stream is quiet.
#. Write a small frame (ANGLES 1, LINES 1, DEPTHS 16, DECIMATION 0 and a
   CAPTURE_LENGTH of 68), keeping the values it replaces.
#. For each P from 0 to 5, write NOMINAL_PHASE, write CONTROL with the front
   end's FE_REALIGN bit and RUN and TRIGGER_ENABLE as they are, wait for
   FE_ALIGNED, read FE_OFFSET, run a SINGLE frame and read history
   addresses 0 to 63 of the front end's first and last columns through
   HISTORY_SELECT and HISTORY_DATA. The lag of the history against the known
   input, from -2 to +2 samples, tells whether sample zero is in place.
#. Choose P. The phases that label correctly are six consecutive values cut
   to 0 to 5, and the one whose window is centred on the skew lies three above
   the run's lower bound. So we take the lowest correct phase plus 3, at most
   5, when the run starts above 0, the highest correct phase less 2, at least
   0, when it ends below 5, and 3 when all six are correct.
#. Write the chosen P, realign, and confirm the lag of 0 with one more
   SINGLE frame, then write back the frame registers.

We choose P at the skew of the moment. P matters again only at the first
alignment after the next configuration, and the restore then checks sample
zero, so a skew that has drifted out of the window of P by then fails the
restore rather than imaging one sample off.

The known input is a ``host.device.KnownInput``, the samples expected at
each history address with START_OFFSET at its value:

============================== ===============================================================
Known input                    Use
============================== ===============================================================
``KnownInput.from_case(dir)``  simulation: the testbench sends the case's channels from the
                               trigger instant, so the history must equal one angle's word
                               for word. The testbench counts angles by the case's ANGLES,
                               so a frame of one angle may carry any of them, and the best
                               angle is taken. It comes from the simulation transport's case
                               folder when none is given.
``KnownInput.pulse(first)``    board: the pulser trigger fed into a channel, whose first high
                               sample must appear at history address ``first``. Compared by
                               correlation.
============================== ===============================================================

.. code-block:: sh

   python3 -m host --transport sim:build/top-tests/cases/short calibrate 2
   python3 -m host --transport board calibrate 0 1 2 3 --pulse-at 1

The report lists FE_OFFSET, the lag and the score of every phase, and the
command fails with 1 if no phase labels correctly, if the correct phases are
not a run or if the confirmation gives another lag. The address of the
pulse's first sample depends on the board's analog path and has not been
established, so the board's known input is still to be set on the bench.

NOMINAL_PHASE survives every reset but the configuration, and the device
keeps the calibrated value in its shadow. After a configuration the restore
writes it back and realigns (Errors and recovery).

Programming from a setup
------------------------

A setup gives the frame, the pixel grid, the timing, the apodization, the
angle weights, the receive aperture and the front-end mask (Setup file). The
setup of the short top-level case, in ``tests/cases/host_setup_short.toml``,
writes the same registers as the case's ``registers.txt``:

.. code-block:: toml

   [frame]
   lines = 4
   depths = 32
   angles = 2
   capture_length = 256
   decimation = 0

   [geometry]
   depth_start = "fitted"
   depth_step = 32
   line_start = "centred"
   line_step = 49
   column_pitch = 98

   [timing]
   start_offset = 0
   trigger_lead = 64
   adc_latency = 8

   [apodization]
   window = "hann"

   [angles]
   weight = 255

   [front_ends]
   mask = 0

``Device.program`` and the ``program`` command:

#. check every value against its range and list every problem, before any
   write (``SetupError``, exit status 2),
#. clear RUN and wait for TABLES_WRITABLE and a quiet stream,
#. write the transmit, apodization and mixer tables, FIR_COEFF, the frame
   registers and ANGLE_WEIGHT in the model's order, with commands pipelined
   up to the link's window,
#. read back every entry written and compare it under its stored width
   (``ProgramError`` lists the entries that differ).

``program --check SETUP`` runs the first step alone and needs no transport.

With the receive aperture on, an end column whose apodization weight is 1
gives nothing while it is an edge column, because an edge column takes
W >> 1, and the lines whose only column inside the aperture is an end column
are black at the shallowest depths (specification, Receive aperture, and the
README's known issue on the receive aperture). The model's Hann window has
W = 1 on both end columns, so a setup with ``aperture.f_number`` and the
Hann window is refused unless ``aperture.allow_end_weight = true`` is set,
and then it is accepted with a warning. The short aperture case of the
testbench is such a setup.

Acquisition and files
---------------------

``Device.acquire(frames, timeout)`` sets TRIGGER_ENABLE and RUN and yields
frames in order. After the last frame it clears RUN, waits until the tables
are writable and the stream has been quiet for 100 us, and drops the frames
that were still under way. An acquisition left early clears RUN the same
way. ``timeout`` is the link time allowed without a frame, by default 20
frame periods and at least 100 ms.

A frame is delivered marked and never patched:

============== ===================================================================
Mark           Meaning
============== ===================================================================
missing_line   a line did not arrive; its row of ``iq`` is zero and its WORD_B -1
restart        a line after the first carries RESTART, so the stream broke inside
               the frame
flagged        a line carries FLAGGED, after a ref reset
padded         the frame holds the line received last before a RESET status or a
               RESTART line, which a core reset may have padded with zeros
lost           a front end was lost during the frame (LOST in the header)
============== ===================================================================

A completed frame is held until the next packet, or until one frame period
of link time passes without one, because its last line may yet prove to be
padded. A core reset while no command is open gives no RESET status, and a
DOMAIN_RESET write of the core bit may be answered OK. So when the stream
falls quiet for a held frame's period, or for four frame periods with no
frame, the device reads CONTROL, and a RUN that it set and finds clear is
taken as a core reset. Before it sets RUN, an acquisition reads one shadowed
register that the host holds away from its reset value, and restores the
shadow if the register is back at that value.

The ``acquire`` command saves the frames with the setup, the frame registers
read back after the run and the statistics (Frame and trace files), draws
the last unmarked frame as a picture, and exits with 1 if any frame is
marked. The picture shows the envelope abs(iq) in dB below the frame's
largest, over 60 dB by default (``--dynamic-range``), depth down and lines
across at their spacing.

.. code-block:: python

   from host import files

   frames, info = files.load_frames("frames.npz")
   print(info["registers"]["LINES"], [sorted(frame.marks) for frame in frames])

Trace
-----

``Device.trace`` sets up the trace while it is IDLE or DONE, arms it, waits
for a state and dumps it. ``set_up`` takes the probe point by name or number,
the column, the trigger conditions as a dict (``{"line": True, "flags":
["LOST"]}``), TRACE_FRAME, the position as (angle, line, depth), the value,
its mask and TRACE_POST. ``dump`` returns a ``TraceDump`` with the 54-bit
entries, the header words and ``fields``, one array per field of the probe
point's entry, named as the specification's entry table names it:

==================== =========================================================================
Point                Fields
==================== =========================================================================
CAPTURE_WORDS        data, frame_line, marker, label, word_aligned, aligned
DELAY                delay, even_address, odd_address, column_valid, depth, line
CHANNEL_SUM          sum, depth, line, angle, first_angle, last_angle
ACCUMULATOR_INPUT    term and the fields of CHANNEL_SUM
ACCUMULATOR_OUTPUT   value and the fields of CHANNEL_SUM
IQ_OUTPUT            iq, i, q, output_depth, line
EVENTS               cycle, events, and each event bit by its name, capture_request to
                     first_pixel
==================== =========================================================================

A dump is void when a core reset cut it, when it is incomplete, or when its
packets disagree with each other or with TRACE_STATUS. A core reset clears
the trace, so after a dump whose last packet was the last packet received we
read TRACE_STATUS, and a trace no longer DONE with the same entries marks the
dump void. A restart of the link leaves the trace DONE, so a dump cut by one
is taken once more.

.. code-block:: sh

   python3 -m host --transport board trace --probe CHANNEL_SUM --trigger line,depth \
       --position 0,2,100 --post 1000 --frames 2 --out sums.npz

The command arms the trace, runs the frames, waits for DONE, stops a trace
whose trigger never came, dumps it and saves it, and exits with 1 for a void
dump. A CAPTURE_WORDS label L names the sample taken (L - TRIGGER_TIME) mod
65,536 samples after the last trigger, and the archive keeps TRIGGER_TIME.

Errors and recovery
-------------------

============================== ====================================================================
Event                          What the host does
============================== ====================================================================
bad header, unexpected         the link runs the start procedure. Open commands are void and their
response, response time-out    callers get ``LinkError``.
RESET status                   the caller of that command gets ``CommandError``. The last line
                               received is marked padded, the frame in progress is delivered as it
                               is, and the shadow is restored at the next operation.
resynchronization, RESTART     the shadow is restored: ``start()`` does it at once after a
line                           restart, other operations before they begin.
core reset with no command     seen as RUN cleared when the stream falls quiet, or, before an
open                           acquisition sets RUN, as a shadowed register back at its reset
                               value, then handled as a RESET status
NOMINAL_PHASE differs from     the FPGA was configured again. RUN is cleared, NOMINAL_PHASE
the shadow                     written, the front end realigned by FE_REALIGN, FE_ALIGNED awaited
                               and sample zero checked by a SINGLE frame and the history readback
                               against the calibration's known input, before RUN is set again.
table write answered BUSY      ``CommandError``. ``program`` clears RUN first, so it sees this only
                               if another host sets RUN meanwhile.
SPI_COMMAND answered BUSY      retried every 10 us of link time for up to 1 ms
setup out of range             ``SetupError`` listing every problem, before any write
============================== ====================================================================

The restore reads back every register and table entry in the shadow and
rewrites those that differ, tables first and CONTROL last. The shadow holds
state registers only, so no command register, self-clearing bit or
write-one-to-clear bit is written again, and CONTROL is written with RUN and
TRIGGER_ENABLE alone. A changed NOMINAL_PHASE with no known input to check
sample zero against fails with ``CalibrationError``, since the realignment
could not be confirmed. ``statistics()`` counts restores, restored entries and
phase restores.

What has run
------------

We checked each module with scripts of our own, first on a behavioural
stand-in for the FPGA and then through the simulation transport on the short
case (4 lines of 32 depths, 2 angles, 256 samples), with the testbench in its
external-host mode. Those scripts are not part of the repository, and the
host test set is run separately.

==================================================== ===================================================
Run through the simulation                           Result
==================================================== ===================================================
bring-up                                             ID, PLL_LOCK, four front ends aligned, FE_OFFSET 9
programming from the short case's setup              281 writes, 281 entries read back equal
acquisition, by script and by the ``acquire``        3 frames, unmarked, every IQ word equal to the
command with its archive and picture                 model
calibration of front end 2 at 2 ns of skew, below    phases 4 and 5 label correctly, 5 chosen and
its word edge at 4.0 ns                              confirmed, FE_OFFSET 9 with the wrong phases and
                                                     8 with the right ones as the word-edge rule
                                                     gives, two frames after it equal to the model
configuration reset after that calibration           16 entries restored, NOMINAL_PHASE 5 written back,
                                                     realigned and sample zero checked, two frames
                                                     equal to the model
core reset by DOMAIN_RESET during RUN frames         answered OK, seen as RUN cleared, the cut frame
                                                     marked missing_line and padded, 15 entries
                                                     restored, the next four frames unmarked and equal
CHANNEL_SUM trace of 201 entries                     every field equal to the model's channel sums
IQ_OUTPUT trace by the ``trace`` command             101 entries equal to the case's IQ words
short aperture case at F 1.5                         accepted with the end-weight warning, 3 frames
                                                     equal to the model
host restart inside a line packet while RUN frames   one start procedure, the cut frame marked
stream                                               missing_line and padded, every other frame equal
front end 1's bit clock stopped for 100 us           one frame marked lost, the masked frames after it
                                                     equal to the masked model, realigned with no host
                                                     write, later frames unmarked and equal
DOMAIN_RESET core inside a one-packet CHANNEL_SUM    answered OK; the dump void (trace IDLE after it),
dump, at a host rate of 1 MB/s                       the core reset found before the next acquisition,
                                                     16 entries restored, two frames equal
SPI reads and a write to the front-end models        the models' power-on values and the value written
                                                     read back, no BUSY retry needed
TRANSMIT_TABLE write while RUN frames stream         refused BUSY as ``CommandError``
==================================================== ===================================================

These have not run:

* the board transport against a board, and pyftdi's sustained rate on a PC,
  which is not measured,
* the known input of the calibration on a board, whose pulse address is not
  established,
* a ref reset through the simulation (the restart with stale bytes held by
  the bridge's latency timer runs in the host test set, not in these runs),
* the replay transport with the operations,
* a full-size case.

Setup checks and archives ran on bad inputs as well: a setup with values out
of range lists every problem, a readback that differs fails ``program``, and
an archive of the wrong format or with a field that differs from its entries
is refused. The frame assembler alone takes 265,000 line packets of 268
bytes a second.
