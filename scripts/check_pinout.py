#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

PORTS = (["osc_clk", "reset_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n", "rx_clk_p"]
         + ["rx_data_p[%d]" % index for index in range(12)]
         + ["tx_clk_p"]
         + ["tx_data_p[%d]" % index for index in range(12)])
CONTROL = {"osc_clk", "reset_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n"}

IOBUF_KEYS = {"IO_TYPE", "PULLMODE", "DRIVE", "SLEWRATE", "OPENDRAIN", "DIFFRESISTOR", "HYSTERESIS", "CLAMP"}
SYSCONFIG_KEYS = {"SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG", "DONE_EX",
                  "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
                  "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF"}
DIFFERENTIAL = {"LVDS"}
VCCIO = {"LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "BIDIR"}
COMPLEMENT = {"A": "B", "C": "D"}
NONE = {"", "-", "--", "\u2013", "\u2014", "none"}


class Report:
    def __init__(self):
        self.errors = 0
        self.group = None
        self.group_errors = 0

    def start(self, group):
        self.finish()
        self.group = group
        self.group_errors = 0

    def error(self, message):
        self.errors += 1
        self.group_errors += 1
        print("  error: %s" % message)

    def finish(self):
        if self.group is not None:
            print("%s %s" % ("FAIL" if self.group_errors else "ok  ", self.group))
        self.group = None


# LPF
def parse_lpf(path, report):
    lpf = {"locate": {}, "iobuf": {}, "frequency": {}}
    try:
        text = open(path).read()
    except OSError as error:
        report.error("cannot read %s: %s" % (path, error))
        return lpf
    statements = []
    pending, start_line = "", None
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        while line.strip():
            if start_line is None:
                start_line = number
            if ";" not in line:
                pending += " " + line
                break
            head, line = line.split(";", 1)
            statements.append((start_line, (pending + " " + head).strip()))
            pending, start_line = "", None
    if pending.strip():
        report.error("line %d: statement without a closing ';': %s" % (start_line, pending.strip()))

    name = r'"([^"]+)"'
    for number, statement in statements:
        words = statement.split()
        match = re.fullmatch(r"LOCATE\s+COMP\s+%s\s+SITE\s+\"?([A-Z]+[0-9]+)\"?" % name, statement)
        if match:
            port, ball = match.groups()
            if port in lpf["locate"]:
                report.error("line %d: %s is located twice" % (number, port))
            lpf["locate"][port] = (ball, number)
            continue
        match = re.fullmatch(r"IOBUF\s+PORT\s+%s((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)" % name, statement)
        if match:
            port = match.group(1)
            settings = {}
            for setting in match.group(2).split():
                key, value = setting.split("=", 1)
                if key not in IOBUF_KEYS:
                    report.error("line %d: unknown IOBUF setting %s on %s" % (number, key, port))
                if key in settings:
                    report.error("line %d: %s given twice on %s" % (number, key, port))
                settings[key] = value
            if port in lpf["iobuf"]:
                report.error("line %d: IOBUF for %s given twice" % (number, port))
            lpf["iobuf"][port] = (settings, number)
            continue
        match = re.fullmatch(r"FREQUENCY\s+(PORT|NET)\s+%s\s+([0-9]+(?:\.[0-9]+)?)\s+(MHZ|MHz|KHZ|HZ)" % name, statement)
        if match:
            kind, target, value, unit = match.groups()
            scale = {"MHZ": 1.0, "KHZ": 1.0e-3, "HZ": 1.0e-6}[unit.upper()]
            if target in lpf["frequency"]:
                report.error("line %d: two FREQUENCY constraints on %s" % (number, target))
            lpf["frequency"][target] = (kind, float(value) * scale, number)
            continue
        if words and words[0] == "SYSCONFIG" and len(words) > 1 and all(
                "=" in word and word.split("=")[0] in SYSCONFIG_KEYS for word in words[1:]):
            continue
        if statement in ("BLOCK ASYNCPATHS", "BLOCK RESETPATHS"):
            continue
        report.error("line %d: unparsed statement: %s" % (number, statement))
    return lpf


# PIN TABLES IN THE DOCUMENT
def parse_simple_tables(path, report):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        report.error("cannot read %s: %s" % (path, error))
        return []
    tables = []
    index = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+ *", lines[index]):
            border = lines[index]
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

            def cells(line):
                values = []
                for column, (begin, end) in enumerate(spans):
                    stop = len(line) if column == len(spans) - 1 else spans[column + 1][0]
                    values.append(line[begin:stop].strip())
                return values

            header = cells(lines[index + 1])
            index += 3
            rows = []
            while index < len(lines) and lines[index].strip() != border.strip():
                if lines[index].strip():
                    rows.append(cells(lines[index]))
                index += 1
            tables.append((header, rows))
        index += 1
    return tables


def find_table(tables, header, report):
    for found, rows in tables:
        if found[:len(header)] == header:
            return dict((row[0], dict(zip(found, row))) for row in rows), [row[0] for row in rows]
    report.error("no table with columns %s in the document" % ", ".join(header))
    return {}, []


# TRELLIS DATABASE
class Database:
    def __init__(self, root, device, package):
        family = os.path.join(root, "ECP5")
        iodb = json.load(open(os.path.join(family, device, "iodb.json")))
        if package not in iodb["packages"]:
            raise ValueError("package %s not in the %s database" % (package, device))
        self.balls = iodb["packages"][package]
        self.metadata = dict(((entry["row"], entry["col"], entry["pio"]), entry) for entry in iodb["pio_metadata"])
        self.by_site = dict(((site["row"], site["col"], site["pio"]), ball) for ball, site in self.balls.items())
        self.tiles = {}
        grid = json.load(open(os.path.join(family, device, "tilegrid.json")))
        for name in grid:
            match = re.fullmatch(r"(?:\w+_)?R(\d+)C(\d+):(\w+)", name)
            if match:
                self.tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(match.group(3))
        self.last_row = max(row for row, column in self.tiles)
        self.last_column = max(column for row, column in self.tiles)
        self.tiledata = os.path.join(family, "tiledata")
        if not os.path.isdir(self.tiledata):
            raise ValueError("no tile data under %s" % self.tiledata)
        self.enum_cache = {}

    def enums(self, tile_type):
        if tile_type not in self.enum_cache:
            table = {}
            path = os.path.join(self.tiledata, tile_type, "bits.db")
            if os.path.exists(path):
                current = None
                for line in open(path):
                    line = line.strip()
                    if line.startswith(".config_enum ") or line.startswith(".config "):
                        current = line.split()[1]
                        table[current] = set()
                    elif not line or line.startswith("."):
                        current = None
                    elif current is not None:
                        table[current].add(line.split()[0])
            self.enum_cache[tile_type] = table
        return self.enum_cache[tile_type]

    def site(self, ball):
        place = self.balls[ball]
        return place["row"], place["col"], place["pio"]

    def bank(self, ball):
        return self.metadata.get(self.site(ball), {}).get("bank")

    def function(self, ball):
        return self.metadata.get(self.site(ball), {}).get("function", "")

    def side(self, ball):
        row, column, letter = self.site(ball)
        if column == 0:
            return "left"
        if column == self.last_column:
            return "right"
        return "top" if row == 0 else "bottom"

    def complement(self, ball):
        row, column, letter = self.site(ball)
        if letter not in COMPLEMENT:
            return None
        return self.by_site.get((row, column, COMPLEMENT[letter]))

    def _options(self, places, setting):
        options = set()
        for row, column, patterns in places:
            for tile_type in self.tiles.get((row, column), []):
                if any(re.fullmatch(pattern, tile_type) for pattern in patterns):
                    options |= self.enums(tile_type).get(setting, set())
        return options

    # PIO settings live in the PIC tile below a side PIO, or in the pair of tiles of a top or bottom PIO.
    def pio_options(self, ball, setting):
        row, column, letter = self.site(ball)
        name = "PIO%s.%s" % (letter, setting)
        if column == 0:
            places = [(row + 1, column, [r"PICL1.*"])]
        elif column == self.last_column:
            places = [(row + 1, column, [r"PICR1.*"])]
        elif row == 0:
            places = [(0, column, [r"PIOT[01]"]), (0, column + 1, [r"PIOT[01]"]),
                      (1, column, [r"PICT[01]"]), (1, column + 1, [r"PICT[01]"])]
        else:
            places = [(row, column, [r".*PICB[01]"]), (row, column + 1, [r".*PICB[01]"])]
        return self._options(places, name)

    # IOLOGIC A/B sits in the PIC tile of the PIO row, C/D two rows below.
    def iologic_options(self, ball, setting):
        row, column, letter = self.site(ball)
        if column not in (0, self.last_column):
            return set()
        offset = 0 if letter in "AB" else 2
        return self._options([(row + offset, column, [r"PIC[LR][02].*", r"MIB_CIB_LR.*"])],
                             "IOLOGIC%s.%s" % (letter, setting))


def read_tx_banks(path, report):
    try:
        text = open(path).read()
    except OSError as error:
        report.error("cannot read %s: %s" % (path, error))
        return None
    data = re.search(r"DATA_ON_BANK3\s*=\s*12'h([0-9A-Fa-f]+)", text)
    clock = re.search(r"CLOCK_ON_BANK3\s*=\s*1'b([01])", text)
    if not data or not clock:
        report.error("%s: DATA_ON_BANK3 or CLOCK_ON_BANK3 default not found" % path)
        return None
    banks = dict(("tx_data_p[%d]" % index, 3 if (int(data.group(1), 16) >> index) & 1 else 2) for index in range(12))
    banks["tx_clk_p"] = 3 if clock.group(1) == "1" else 2
    return banks


def main():
    parser = argparse.ArgumentParser(description="Check the board LPF against the Trellis I/O database and the pin table.")
    parser.add_argument("--lpf", default="constraints/sangay.lpf")
    parser.add_argument("--doc", default="doc/pinout.rst")
    parser.add_argument("--tx-phy", default="rtl/link/tx_phy.sv")
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()
    report = Report()

    report.start("database %s %s loads" % (DEVICE, PACKAGE))
    try:
        database = Database(args.database, DEVICE, PACKAGE)
    except (OSError, ValueError, KeyError) as error:
        report.error(str(error))
        report.finish()
        print("pinout check: cannot run without the database")
        return 2

    report.start("every LPF statement parses")
    lpf = parse_lpf(args.lpf, report)

    report.start("the document has the pin, bank and clock tables")
    tables = parse_simple_tables(args.doc, report)
    pins, pin_order = find_table(tables, ["Port", "Dir", "P ball", "N ball", "Bank", "Standard"], report)
    banks, _ = find_table(tables, ["Bank", "Side", "VCCIO"], report)
    clocks, _ = find_table(tables, ["Clock", "MHz", "Kind"], report)
    for port in pin_order:
        if pin_order.count(port) > 1:
            report.error("%s appears twice in the pin table" % port)

    report.start("the LPF, the pin table and the port list name the same ports")
    for port in PORTS:
        if port not in lpf["locate"]:
            report.error("%s has no LOCATE" % port)
        if port not in lpf["iobuf"]:
            report.error("%s has no IOBUF" % port)
        if port not in pins:
            report.error("%s is missing from the pin table" % port)
    for port in set(lpf["locate"]) | set(lpf["iobuf"]):
        if port not in PORTS:
            report.error("%s in the LPF is not a top-level port" % port)
    for port in pins:
        if port not in PORTS:
            report.error("%s in the pin table is not a top-level port" % port)

    report.start("every ball exists in %s" % PACKAGE)
    located = {}
    for port, (ball, number) in sorted(lpf["locate"].items()):
        if ball not in database.balls:
            report.error("line %d: %s on %s, which is not a ball of %s" % (number, port, ball, PACKAGE))
        else:
            located[port] = ball

    def setting(port, key, default=""):
        return lpf["iobuf"].get(port, ({}, 0))[0].get(key, default)

    report.start("balls, banks, standards and drive match the pin table")
    for port, ball in sorted(located.items()):
        row = pins.get(port)
        if row is None:
            continue
        standard = setting(port, "IO_TYPE")
        if row["P ball"] != ball:
            report.error("%s: LPF ball %s, table ball %s" % (port, ball, row["P ball"]))
        if row["Bank"] != str(database.bank(ball)):
            report.error("%s: %s is in bank %s, table says %s" % (port, ball, database.bank(ball), row["Bank"]))
        if row["Standard"] != standard:
            report.error("%s: LPF IO_TYPE %s, table says %s" % (port, standard, row["Standard"]))
        if row["Dir"] not in DIRECTIONS:
            report.error("%s: direction %s is not in, out or inout" % (port, row["Dir"]))
        if standard in DIFFERENTIAL:
            if row["N ball"] != (database.complement(ball) or "?"):
                report.error("%s: table N ball %s, database pair of %s is %s"
                             % (port, row["N ball"], ball, database.complement(ball)))
        elif row["N ball"] not in NONE:
            report.error("%s: single-ended port with N ball %s in the table" % (port, row["N ball"]))
        termination = row.get("Termination", "")
        if (setting(port, "DIFFRESISTOR") == "100") != (termination == "100 ohm"):
            report.error("%s: DIFFRESISTOR %s against termination '%s' in the table"
                         % (port, setting(port, "DIFFRESISTOR", "OFF"), termination))
        if (setting(port, "PULLMODE") == "UP") != (termination == "pull-up"):
            report.error("%s: PULLMODE %s against termination '%s' in the table"
                         % (port, setting(port, "PULLMODE", "default"), termination))
        drive = row.get("Drive", "")
        expected = ""
        if setting(port, "DRIVE"):
            expected = "%s mA %s" % (setting(port, "DRIVE"), setting(port, "SLEWRATE", "SLOW").lower())
            if setting(port, "OPENDRAIN") == "ON":
                expected += " open drain"
        if (drive if drive not in NONE else "") != expected:
            report.error("%s: LPF drive '%s', table says '%s'" % (port, expected, drive))
        if row.get("Clock", "") not in clocks and row.get("Clock", "") != "async":
            report.error("%s: clock %s is not in the clock table" % (port, row.get("Clock", "")))

    report.start("every I/O standard and setting exists on its pin")
    for port, ball in sorted(located.items()):
        row = pins.get(port, {})
        settings = lpf["iobuf"].get(port, ({}, 0))[0]
        standard = settings.get("IO_TYPE")
        if not standard:
            report.error("%s has no IO_TYPE" % port)
            continue
        base = "%s_%s" % (DIRECTIONS.get(row.get("Dir"), "INPUT"), standard)
        if base not in database.pio_options(ball, "BASE_TYPE"):
            report.error("%s: %s (%s) does not support %s" % (port, ball, database.side(ball), base))
        for key, value in sorted(settings.items()):
            if key == "IO_TYPE":
                continue
            options = database.pio_options(ball, key)
            if value not in options:
                report.error("%s: %s=%s is not available on %s (database offers %s)"
                             % (port, key, value, ball, ", ".join(sorted(options)) or "nothing"))
        if settings.get("DIFFRESISTOR") and (standard not in DIFFERENTIAL or row.get("Dir") != "in"):
            report.error("%s: DIFFRESISTOR belongs on differential inputs only" % port)
        if settings.get("DRIVE") and row.get("Dir") == "in":
            report.error("%s: DRIVE on an input" % port)

    report.start("differential pairs are whole and true outputs sit on A/B pairs")
    used = dict((ball, port) for port, ball in located.items())
    for port, ball in sorted(located.items()):
        if setting(port, "IO_TYPE") not in DIFFERENTIAL:
            continue
        row, column, letter = database.site(ball)
        complement = database.complement(ball)
        if letter not in COMPLEMENT:
            report.error("%s: %s is PIO %s, the complement side of a pair" % (port, ball, letter))
        elif complement is None:
            report.error("%s: the complement of %s is not bonded in %s" % (port, ball, PACKAGE))
        elif complement in used:
            report.error("%s: complement ball %s is taken by %s" % (port, complement, used[complement]))
        if pins.get(port, {}).get("Dir") == "out":
            if letter != "A" or "OUTPUT_LVDS" not in database.pio_options(ball, "BASE_TYPE"):
                report.error("%s: %s (PIO %s) has no true LVDS driver, only A/B pairs on the left and right do"
                             % (port, ball, letter))

    report.start("no two ports share a ball")
    for ball in set(located.values()):
        owners = sorted(port for port, other in located.items() if other == ball)
        if len(owners) > 1:
            report.error("%s is given to %s" % (ball, ", ".join(owners)))

    report.start("receive pairs share one bank of 6 or 7 with IDDRX2F and DELAYF, clock on a PCLK input")
    receive = [port for port in located if port.startswith("rx_data_p[")]
    receive_banks = set(database.bank(located[port]) for port in receive)
    if len(receive_banks) != 1 or not receive_banks <= {6, 7}:
        report.error("receive data is on banks %s, expected one of 6 or 7" % sorted(receive_banks))
    for port in sorted(receive):
        ball = located[port]
        if "IDDRX2" not in database.iologic_options(ball, "IDDRXN.MODE"):
            report.error("%s: %s has no IDDRX2F gearing" % (port, ball))
        if not database.iologic_options(ball, "DELAY.DEL_VALUE"):
            report.error("%s: %s has no input delay" % (port, ball))
        if setting(port, "IO_TYPE") not in DIFFERENTIAL:
            report.error("%s is not LVDS" % port)
    if "rx_clk_p" in located:
        ball = located["rx_clk_p"]
        if not database.function(ball).startswith("PCLKT"):
            report.error("rx_clk_p: %s is %s, not the true side of a PCLK input"
                         % (ball, database.function(ball) or "a plain I/O"))
        if database.bank(ball) not in receive_banks:
            report.error("rx_clk_p: bank %s differs from the receive data" % database.bank(ball))

    report.start("transmit pairs sit on banks 2 and 3 with ODDRX2F, as tx_phy wires its edge clocks")
    tx_banks = read_tx_banks(args.tx_phy, report)
    for port in sorted(port for port in located if port.startswith("tx_")):
        ball = located[port]
        if database.bank(ball) not in (2, 3):
            report.error("%s: %s is in bank %s, expected 2 or 3" % (port, ball, database.bank(ball)))
        if "ODDRX2" not in database.iologic_options(ball, "ODDRXN.MODE"):
            report.error("%s: %s has no ODDRX2F gearing" % (port, ball))
        if tx_banks and tx_banks.get(port) != database.bank(ball):
            report.error("%s: tx_phy clocks it from the bank %s edge clock, but %s is in bank %s"
                         % (port, tx_banks.get(port), ball, database.bank(ball)))

    report.start("3.3 V control sits on banks 0 and 1, the oscillator on a PLL input of bank 1")
    for port in sorted(CONTROL & set(located)):
        ball = located[port]
        if database.bank(ball) not in (0, 1):
            report.error("%s: %s is in bank %s, expected 0 or 1" % (port, ball, database.bank(ball)))
        if setting(port, "IO_TYPE") != "LVCMOS33":
            report.error("%s: IO_TYPE %s, expected LVCMOS33" % (port, setting(port, "IO_TYPE")))
    if "osc_clk" in located:
        ball = located["osc_clk"]
        if database.bank(ball) != 1 or not re.fullmatch(r"\w+_GPLL\dT_IN", database.function(ball)):
            report.error("osc_clk: %s (bank %s, %s) is not a PLL input pin of bank 1"
                         % (ball, database.bank(ball), database.function(ball) or "plain I/O"))

    report.start("one VCCIO per bank, as the bank table gives it, and bank 8 free")
    needed = {}
    for port, ball in located.items():
        standard = setting(port, "IO_TYPE")
        if standard not in VCCIO:
            report.error("%s: no VCCIO rule for %s" % (port, standard))
            continue
        needed.setdefault(database.bank(ball), {}).setdefault(VCCIO[standard], []).append(port)
    for bank, voltages in sorted(needed.items()):
        if bank == 8:
            report.error("bank 8 is kept for configuration, but carries %s"
                         % ", ".join(sorted(sum(voltages.values(), []))))
        if len(voltages) > 1:
            report.error("bank %s mixes VCCIO %s" % (bank, " and ".join(sorted(voltages))))
        table = banks.get(str(bank), {}).get("VCCIO", "").replace(" V", "")
        for voltage in voltages:
            if voltage != table:
                report.error("bank %s needs %s V, the bank table says '%s'" % (bank, voltage, table or "nothing"))

    report.start("every clock has its FREQUENCY, as the clock table gives it")
    for target, (kind, frequency, number) in sorted(lpf["frequency"].items()):
        row = clocks.get(target)
        if row is None:
            report.error("line %d: FREQUENCY on %s, which the clock table does not list" % (number, target))
            continue
        if row["Kind"].upper() != kind:
            report.error("line %d: FREQUENCY %s %s, the clock table says %s" % (number, kind, target, row["Kind"]))
        try:
            listed = float(row["MHz"])
        except ValueError:
            report.error("clock table: %s has frequency '%s'" % (target, row["MHz"]))
            continue
        if abs(listed - frequency) > 1e-6:
            report.error("line %d: %s at %g MHz, the clock table says %g" % (number, target, frequency, listed))
        if kind == "PORT" and target not in PORTS:
            report.error("line %d: FREQUENCY PORT on %s, which is not a port" % (number, target))
    for target in clocks:
        if target not in lpf["frequency"]:
            report.error("%s has no FREQUENCY constraint" % target)

    report.finish()
    print("pinout check: %d error%s" % (report.errors, "" if report.errors == 1 else "s"))
    return 1 if report.errors else 0


if __name__ == "__main__":
    sys.exit(main())
