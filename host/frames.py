import collections
import dataclasses

import numpy as np

MARKS = ("missing_line", "restart", "flagged", "padded", "lost")

# FRAME TIMING
# Specification, Frame timing: for each angle the trigger lead, the capture,
# the converter latency, at most one marker interval of check, the crossings,
# and the pass with its lead and drain.
SAMPLE_RATE = 31.25e6
CORE_RATE = 50e6
MARKER_CHECK = 64 / SAMPLE_RATE
CROSSINGS = 0.5e-6
PASS_LEAD = 64
PASS_DRAIN = 64


def frame_period(lines, depths, angles, capture_length, trigger_lead=64, adc_latency=8):
    """Longest time between two frames of a run, in seconds."""
    capture = (trigger_lead + capture_length + adc_latency) / SAMPLE_RATE + MARKER_CHECK + CROSSINGS
    angle = capture + (PASS_LEAD + lines * depths + PASS_DRAIN) / CORE_RATE
    return angles * angle


@dataclasses.dataclass
class Frame:
    number: int
    iq: np.ndarray
    lines: np.ndarray
    decimation: int
    masked: int
    lost: int
    marks: set
    time: float = 0.0

    @property
    def whole(self):
        """Every line arrived and nothing in the stream broke."""
        return not self.marks

    def __repr__(self):
        marks = ", ".join(sorted(self.marks)) or "whole"
        return (f"Frame({self.number}, {self.iq.shape[0]} x {self.iq.shape[1]}, "
                f"decimation {self.decimation}, masked {self.masked:x}, lost {self.lost:x}, {marks})")


class _Assembly:
    __slots__ = ("number", "rows", "length", "payload", "lines", "decimation", "masked", "lost",
                 "marks", "last_line", "complete", "time")

    def __init__(self, number, rows, length, decimation):
        self.number = number
        self.rows = rows
        self.length = length
        self.payload = np.zeros((rows, length), dtype=np.uint8)
        self.lines = np.full(rows, -1, dtype=np.int64)
        self.decimation = decimation
        self.masked = 0
        self.lost = 0
        self.marks = set()
        self.last_line = -1
        self.complete = False
        self.time = 0.0

    def grow(self, rows):
        payload = np.zeros((rows, self.length), dtype=np.uint8)
        payload[:self.rows] = self.payload
        lines = np.full(rows, -1, dtype=np.int64)
        lines[:self.rows] = self.lines
        self.payload = payload
        self.lines = lines
        self.rows = rows

    def shrink(self, rows):
        self.payload = self.payload[:rows]
        self.lines = self.lines[:rows]
        self.rows = rows

    def iq(self):
        """I from bits [15:0] and Q from bits [31:16] of each word, as signed 16-bit."""
        pairs = self.payload.view("<i2").reshape(self.rows, self.length // 4, 2)
        iq = np.empty(pairs.shape[:2], dtype=np.complex64)
        iq.real = pairs[:, :, 0]
        iq.imag = pairs[:, :, 1]
        return iq


class FrameAssembler:
    """Builds frames from line packets and hands them out in order.

    A core reset pads the packet in flight with zeros, and the host learns of
    it only from a RESET status or the RESTART of a later line. The line
    packet received last before either is therefore taken as padded. A frame
    that completes is held until the next packet, or until one frame period
    of link time has passed with none, since its last line may yet prove to
    have been padded.
    """

    def __init__(self, link, lines, depths, period=None, clock=None):
        self.link = link
        self.lines = lines
        self.depths = depths
        self.period = frame_period(lines, depths, 8, 2048) if period is None else period
        self.clock = clock if clock is not None else link.transport.now
        self.frames = collections.deque()
        self.counts = dict.fromkeys(("frames", "lines", "padded", "missing_lines", "restarts",
                                     "flagged", "lost"), 0)
        self._current = None
        self._held = None
        self._held_at = 0.0
        self._last = None
        self._callbacks = [("line", self._on_line), ("trace", self._on_trace),
                           ("reset", self._on_reset)]
        for kind, callback in self._callbacks:
            link.subscribe(kind, callback)

    def close(self):
        if self._callbacks:
            for kind, callback in self._callbacks:
                self.link.unsubscribe(kind, callback)
            self._callbacks = []
        self.flush()

    def expect(self, lines=None, depths=None, period=None):
        """Frame size and period for the frames that start from now on."""
        if lines is not None:
            self.lines = lines
        if depths is not None:
            self.depths = depths
        if period is not None:
            self.period = period

    # PACKETS

    def _on_line(self, packet, header):
        if self._held is not None:
            if header.restart:
                self._mark_padded()
            self._release_held()
        elif header.restart and self._last is not None:
            self._mark_padded()
        current = self._current
        length = packet.length
        line = header.line
        if current is not None and (
                header.frame != current.number or line <= current.last_line
                or length != current.length or header.decimation != current.decimation):
            self._finish()
            current = None
        if current is None:
            current = self._current = _Assembly(header.frame, max(self.lines, line + 1), length,
                                                header.decimation)
        elif line >= current.rows:
            current.grow(line + 1)
        if length:
            current.payload[line] = packet.payload
        current.lines[line] = packet.word_b
        current.last_line = line
        current.masked |= header.masked
        current.lost |= header.lost
        current.time = packet.time
        # A RESTART on the first line of a frame puts the break before the
        # frame, which is whole if its other lines arrive.
        if header.restart and line:
            current.marks.add("restart")
        if header.flagged:
            current.marks.add("flagged")
        self._last = current
        if header.last:
            current.complete = True
            if line + 1 < current.rows:
                current.shrink(line + 1)
            self._current = None
            self._held = current
            self._held_at = self.clock()

    def _on_trace(self, packet, header):
        self._last = None
        if self._held is not None:
            self._release_held()

    def _on_reset(self, response):
        self.reset_seen()

    def reset_seen(self):
        """A core reset: the last line packet was padded and the frame in progress is lost."""
        self._mark_padded()
        if self._held is not None:
            self._release_held()
        if self._current is not None:
            self._finish()

    def _mark_padded(self):
        if self._last is not None:
            self._last.marks.add("padded")
            self._last = None

    # DELIVERY

    def _finish(self):
        assembly = self._current
        self._current = None
        self._deliver(assembly)

    def _release_held(self):
        assembly = self._held
        self._held = None
        if self._last is assembly:
            self._last = None
        self._deliver(assembly)

    def _deliver(self, assembly):
        marks = assembly.marks
        if not assembly.complete or (assembly.lines < 0).any():
            marks.add("missing_line")
        if assembly.lost:
            marks.add("lost")
        frame = Frame(assembly.number, assembly.iq(), assembly.lines, assembly.decimation, assembly.masked,
                      assembly.lost, marks, assembly.time)
        self.frames.append(frame)
        counts = self.counts
        counts["frames"] += 1
        counts["lines"] += int((assembly.lines >= 0).sum())
        counts["missing_lines"] += int((assembly.lines < 0).sum())
        for mark, name in (("padded", "padded"), ("restart", "restarts"), ("flagged", "flagged"),
                           ("lost", "lost")):
            if mark in marks:
                counts[name] += 1

    def poll(self, now=None):
        """Hands out a held frame once a frame period has passed with no packet."""
        if self._held is not None:
            if now is None:
                now = self.clock()
            if now - self._held_at >= self.period:
                self._release_held()
        return len(self.frames)

    def quiet_at(self):
        """Link time at which the held frame is handed out, or None."""
        if self._held is None:
            return None
        return self._held_at + self.period

    def flush(self):
        """Hands out the held frame and the frame in progress as they are."""
        if self._held is not None:
            self._release_held()
        if self._current is not None:
            self._finish()

    def pending(self):
        return self._current is not None or self._held is not None

    def get(self):
        return self.frames.popleft() if self.frames else None

    def __iter__(self):
        while self.frames:
            yield self.frames.popleft()
