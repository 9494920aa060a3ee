import os

import numpy as np

STREAM_FORMAT = "saraburi-rca stream 1"


class TransportError(Exception):
    pass


class Transport:
    def now(self):
        raise NotImplementedError

    def write(self, data):
        raise NotImplementedError

    def read(self, limit=1 << 20):
        raise NotImplementedError

    def wait(self, seconds, until_data=False):
        raise NotImplementedError

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()
        return False


# Bytes in arrival order, taken from the front without copying the rest each time.
class ByteQueue:
    def __init__(self):
        self.data = bytearray()
        self.start = 0

    def __len__(self):
        return len(self.data) - self.start

    def put(self, data):
        self.data += data

    def take(self, limit):
        end = min(len(self.data), self.start + max(0, limit))
        taken = bytes(self.data[self.start:end])
        self.start = end
        if self.start > 1 << 20 and self.start * 2 > len(self.data):
            del self.data[:self.start]
            self.start = 0
        return taken


# RECORDING
class Recorder(Transport):
    def __init__(self, inner):
        self.inner = inner
        self.streams = {"from_fpga": ([], []), "to_fpga": ([], [])}

    def __getattr__(self, name):
        return getattr(self.inner, name)

    def keep(self, stream, data):
        if data:
            chunks, times = self.streams[stream]
            chunks.append(bytes(data))
            times.append(self.inner.now())

    def now(self):
        return self.inner.now()

    # The host's bytes carry the time the write began, the FPGA's the time they were read.
    def write(self, data):
        self.keep("to_fpga", data)
        self.inner.write(data)

    def read(self, limit=1 << 20):
        data = self.inner.read(limit)
        self.keep("from_fpga", data)
        return data

    def wait(self, seconds, until_data=False):
        self.inner.wait(seconds, until_data)

    def close(self):
        self.inner.close()

    def arrays(self):
        arrays = {"format": np.array(STREAM_FORMAT)}
        for stream, (chunks, times) in self.streams.items():
            arrays[stream] = np.frombuffer(b"".join(chunks), dtype=np.uint8)
            arrays[stream + "_end"] = np.cumsum([len(chunk) for chunk in chunks], dtype=np.int64)
            arrays[stream + "_time"] = np.array(times, dtype=np.float64)
        return arrays

    def save(self, path):
        np.savez(path, **self.arrays())


def load_stream(path):
    with np.load(path) as archive:
        if "format" not in archive or str(archive["format"]) != STREAM_FORMAT:
            raise TransportError(f"{path}: not a stream of format '{STREAM_FORMAT}'")
        stream = {name: archive[name] for name in archive.files if name != "format"}
    for name in ("from_fpga", "to_fpga"):
        data, ends, times = (stream.get(name + suffix) for suffix in ("", "_end", "_time"))
        if data is None or ends is None or times is None:
            raise TransportError(f"{path}: {name} arrays missing")
        if (len(ends) != len(times) or (len(ends) and ends[-1] != len(data)) or np.any(np.diff(ends) < 0)
                or np.any(np.diff(times) < 0)):
            raise TransportError(f"{path}: {name} chunk ends and times do not fit its bytes")
    return stream


# REPLAY
# With pace a chunk is readable once link time reaches its recorded time. Without it every chunk
# is readable at once, and link time follows the chunks read.
class Replay(Transport):
    def __init__(self, path, pace=True):
        stream = load_stream(path)
        self.data = stream["from_fpga"].tobytes()
        self.ends = stream["from_fpga_end"]
        self.times = stream["from_fpga_time"]
        self.to_fpga = stream["to_fpga"].tobytes()
        self.pace = pace
        self.written = bytearray()
        self.write_times = []
        self.position = 0
        starts = [times[0] for times in (self.times, stream["to_fpga_time"]) if len(times)]
        self.time = float(min(starts)) if starts else 0.0

    def now(self):
        return self.time

    def write(self, data):
        self.written += data
        self.write_times.append(self.time)

    # Bytes of every chunk recorded by now, or of every chunk without pace.
    def available_end(self):
        if not self.pace:
            return len(self.data)
        chunks = int(np.searchsorted(self.times, self.time, side="right"))
        return int(self.ends[chunks - 1]) if chunks else 0

    def read(self, limit=1 << 20):
        end = min(self.available_end(), self.position + max(0, limit))
        data = self.data[self.position:end]
        self.position = end
        if not self.pace and data:
            chunk = int(np.searchsorted(self.ends, end - 1, side="right"))
            self.time = max(self.time, float(self.times[chunk]))
        return data

    def wait(self, seconds, until_data=False):
        deadline = self.time + max(0.0, seconds)
        if until_data and self.available_end() > self.position:
            return
        if until_data and self.position < len(self.data):
            chunk = int(np.searchsorted(self.ends, self.position, side="right"))
            deadline = min(deadline, max(self.time, float(self.times[chunk])))
        self.time = deadline

    def remaining(self):
        return len(self.data) - self.position

    def written_matches(self):
        return bytes(self.written) == self.to_fpga


def parse_transport(spec):
    """(kind, target, plusargs) of a transport spec: the case folder of sim, the file of replay,
    the URL of board or ''."""
    kind, _, rest = spec.partition(":")
    if kind == "sim":
        case_dir, *plusargs = rest.split(",")
        if not case_dir:
            raise TransportError("sim:CASE_DIR[,+plusarg...] expected")
        return kind, case_dir, plusargs
    if kind == "replay":
        if not rest:
            raise TransportError("replay:FILE expected")
        return kind, rest, []
    if kind == "board":
        return kind, rest, []
    raise TransportError(f"transport '{spec}': sim:CASE_DIR, replay:FILE or board[:URL] expected")


def open_transport(spec):
    kind, target, plusargs = parse_transport(spec)
    if kind == "sim":
        from host.sim import SimTransport
        return SimTransport(target, binary=os.environ.get("SARABURI_SIM_BINARY") or None, plusargs=plusargs)
    if kind == "replay":
        return Replay(target)
    from host.board import BoardTransport
    return BoardTransport(target) if target else BoardTransport()
