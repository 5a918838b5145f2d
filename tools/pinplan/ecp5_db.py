import json
import os
import re
from dataclasses import dataclass
from pathlib import Path

DEFAULT_DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")) / "ECP5"

PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}


@dataclass(frozen=True)
class Pin:
    name: str
    bank: int
    row: int
    col: int
    pio: str
    function: str
    dqs: str

    @property
    def site(self):
        return (self.row, self.col)


class DatabaseError(Exception):
    pass


def _read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise DatabaseError(f"cannot read {path}: {error}") from error


def _base_types(tile_type, database, cache):
    # PIO letter -> BASE_TYPE options of one tile type
    if tile_type in cache:
        return cache[tile_type]
    options = {}
    bits = database / "tiledata" / tile_type / "bits.db"
    current = None
    if bits.exists():
        for line in bits.read_text().splitlines():
            if line.startswith("."):
                match = re.match(r"\.config_enum (PIO[A-D]\.BASE_TYPE|IOLOGIC[A-D]\.IDDRXN\.MODE|IOLOGIC[A-D]\.ODDRXN\.MODE)\b", line)
                current = match.group(1) if match else None
            elif current and line.strip():
                options.setdefault(current, set()).add(line.split()[0])
    cache[tile_type] = options
    return options


class Device:
    """Bonded pins of one device and package."""

    def __init__(self, device="LFE5U-85F", package="CABGA756", database=DEFAULT_DATABASE):
        database = Path(database)
        iodb = _read_json(database / device / "iodb.json")
        tilegrid = _read_json(database / device / "tilegrid.json")
        if package not in iodb.get("packages", {}):
            raise DatabaseError(f"package {package} not in iodb.json of {device}")
        metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}

        self.device = device
        self.package = package
        self.pins = {}
        for name, location in iodb["packages"][package].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                raise DatabaseError(f"pin {name} has no metadata in iodb.json")
            entry = metadata[key]
            self.pins[name] = Pin(name, entry["bank"], key[0], key[1], key[2],
                                  entry.get("function", ""), entry.get("dqs", ""))
        self._by_location = {(p.row, p.col, p.pio): p for p in self.pins.values()}

        # Tile types per grid location, for the PIO capabilities
        self._tiles = {}
        for tile_name, tile in tilegrid.items():
            match = re.match(r".*_R(\d+)C(\d+):", tile_name)
            if match:
                self._tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(tile["type"])
        self._database = database
        self._cache = {}

    def _options(self, pin, key):
        # A PIO group spans three tile rows, starting at the row iodb.json gives for it
        found = set()
        for offset in range(3):
            for tile_type in self._tiles.get((pin.row + offset, pin.col), []):
                found |= _base_types(tile_type, self._database, self._cache).get(key, set())
        return found

    def pin(self, name):
        if name not in self.pins:
            raise DatabaseError(f"pin {name} is not bonded in {self.device} {self.package}")
        return self.pins[name]

    def partner(self, pin):
        """Complement pin of a differential pair, or None if it is not bonded."""
        return self._by_location.get((pin.row, pin.col, PARTNER[pin.pio]))

    def lvds_output(self, pin):
        return "OUTPUT_LVDS" in self._options(pin, f"PIO{pin.pio}.BASE_TYPE")

    def lvds_input(self, pin):
        return "INPUT_LVDS" in self._options(pin, f"PIO{pin.pio}.BASE_TYPE")

    def x2_gearing(self, pin):
        return ("IDDRX2" in self._options(pin, f"IOLOGIC{pin.pio}.IDDRXN.MODE")
                and "ODDRX2" in self._options(pin, f"IOLOGIC{pin.pio}.ODDRXN.MODE"))

    def by_function(self, function):
        matches = [p for p in self.pins.values() if p.function == function]
        if len(matches) != 1:
            raise DatabaseError(f"{len(matches)} pins have function {function}")
        return matches[0]

    def bank(self, number):
        return sorted((p for p in self.pins.values() if p.bank == number),
                      key=lambda p: (p.row, p.col, p.pio))


def clock_capable(pin):
    """Dedicated clock inputs: primary clock (true side), GR_PCLK and PLL inputs (true side)."""
    function = pin.function
    return bool(re.fullmatch(r"PCLKT\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\dT_IN", function))
