import re

# Track grids of the platform (offset, pitch in um), as make_tracks lays them from the die origin.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
PIN_DEPTH = 0.24
EDGES = ("south", "north", "west", "east")
ORDERS = ("up", "down", "-")
PORT = re.compile(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?")


class PinFileError(Exception):
    pass


def number(text, where, what):
    try:
        return float(text)
    except ValueError:
        raise PinFileError(f"{where}: {what} {text!r} is not a number")


def read(path):
    """The rows of a pin file, each expanded into (port, edge, layer, centre before snapping)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinFileError(f"cannot read the pin file {path}: {error.strerror}")
    pins, seen = [], set()
    for index, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        where = f"{path} line {index}"
        if len(text) != 6:
            raise PinFileError(f"{where}: {len(text)} columns, not port, edge, order, layer, pitch and offset")
        port, edge, order, layer, pitch, offset = text
        match = PORT.fullmatch(port)
        if not match:
            raise PinFileError(f"{where}: {port!r} is neither a port nor a bus range")
        if edge not in EDGES:
            raise PinFileError(f"{where}: edge {edge!r} is not one of {', '.join(EDGES)}")
        if order not in ORDERS:
            raise PinFileError(f"{where}: order {order!r} is not up, down or -")
        if layer not in TRACKS:
            raise PinFileError(f"{where}: layer {layer!r} has no pin tracks")
        start = number(offset, where, "offset")
        base, first, last = match[1], match[2], match[3]
        if last is None or first == last:
            names = [base if first is None else f"{base}[{first}]"]
            if order != "-" or pitch != "-":
                raise PinFileError(f"{where}: a single port takes - as its order and pitch")
            step = 0.0
        else:
            if order == "-":
                raise PinFileError(f"{where}: the bus range {port} needs an order")
            step = number(pitch, where, "pitch")
            if step <= 0:
                raise PinFileError(f"{where}: pitch {pitch} is not positive")
            low, high = sorted((int(first), int(last)))
            names = [f"{base}[{bit}]" for bit in range(low, high + 1)]
            # Up puts the lowest bit at the offset, down the highest.
            if order == "down":
                names.reverse()
        for position, name in enumerate(names):
            if name in seen:
                raise PinFileError(f"{where}: {name} is given twice")
            seen.add(name)
            pins.append((name, edge, layer, start + position * step))
    if not pins:
        raise PinFileError(f"{path} gives no pins")

    # Two pins that snap to one track of an edge would short.
    tracks = {}
    for name, edge, layer, centre in pins:
        track = (edge, layer, round(snap(layer, centre), 4))
        if track in tracks:
            raise PinFileError(f"{path}: {tracks[track]} and {name} fall on one {layer} track at {track[2]:.3f} um")
        tracks[track] = name
    return pins


def snap(layer, value):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def box(die, edge, layer, centre):
    """The pin's rectangle in um on a die (x0, y0, x1, y1), its centre on the nearest track."""
    x0, y0, x1, y1 = die
    half = PIN_WIDTH[layer] / 2
    middle = snap(layer, centre)
    if edge == "south":
        return (middle - half, y0, middle + half, y0 + PIN_DEPTH)
    if edge == "north":
        return (middle - half, y1 - PIN_DEPTH, middle + half, y1)
    if edge == "west":
        return (x0, middle - half, x0 + PIN_DEPTH, middle + half)
    return (x1 - PIN_DEPTH, middle - half, x1, middle + half)
