#!/usr/bin/env python3
"""Interface timing of the SDRAM, sensor and USB FIFO pins from a routed design.

Each pad path is the sum of the routed delays that nextpnr gives, the cell
delays of the Trellis timing database (I/O registers and I/O buffers, which
nextpnr does not time), and the assumed part and board figures of the budget
table. The margins are those of the clock and reset plan.
"""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_crossings  # noqa: E402
import check_io_registers  # noqa: E402

DEFAULT_CELLS = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
SDRAM_COMMAND = ("sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a",
                 "sdram_dqm")
USB_INPUTS = ("usb_d", "usb_rxf_n", "usb_txe_n")
USB_OUTPUTS = ("usb_d", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n")
CAS_LATENCY = 3
# cycles from a READ in the controller's command register to a WRITE there
READ_TO_WRITE = CAS_LATENCY + 2


class Failure(Exception):
    pass


class Span:
    """A delay known between a least and a greatest value (ns)."""

    def __init__(self, low, high=None):
        self.low = low
        self.high = low if high is None else high

    def __add__(self, other):
        other = other if isinstance(other, Span) else Span(other)
        return Span(self.low + other.low, self.high + other.high)

    def __repr__(self):
        return f"{self.low:.2f} to {self.high:.2f}"


def hull(spans):
    spans = list(spans)
    if not spans:
        raise Failure("no path to bound")
    return Span(min(span.low for span in spans), max(span.high for span in spans))


class CellDatabase:
    def __init__(self, path):
        with open(path) as handle:
            self.cells = json.load(handle)

    def _entries(self, kind):
        if kind not in self.cells:
            raise Failure(f"timing database has no cell {kind}")
        return self.cells[kind]

    def path(self, kind, source, sink):
        for entry in self._entries(kind):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                values = entry["rising"] + entry["falling"]
                return Span(min(values) / 1000.0, max(values) / 1000.0)
        raise Failure(f"timing database has no arc {source} -> {sink} of {kind}")

    def setup_hold(self, kind, pin):
        setups, holds = [], []
        for entry in self._entries(kind):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"] == ["posedge", "CLK"]:
                setups += entry["setup"]
                holds += entry["hold"]
        if not setups:
            raise Failure(f"timing database has no setup or hold of {kind} pin {pin}")
        return max(setups) / 1000.0, max(holds) / 1000.0


def load_assumed(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            figures[row["name"]] = Span(float(row["min_ns"]), float(row["max_ns"]))
    return figures


class Budget:
    def __init__(self, design, routing, database, assumed):
        self.design = design
        self.routing = routing
        self.database = database
        self.assumed = assumed
        self.rows = []
        self.margins = []

    def figure(self, name):
        if name not in self.assumed:
            raise Failure(f"budget table has no figure {name}")
        return self.assumed[name]

    def route(self, driver, driver_port, sink, sink_port):
        key = (driver, driver_port, sink, sink_port)
        if key not in self.routing:
            raise Failure(f"no routed delay for {driver}.{driver_port} -> {sink}.{sink_port}")
        return self.routing[key]

    def io_type(self, pio):
        io_type = self.design.cells[pio]["attributes"].get("IO_TYPE")
        if not io_type:
            raise Failure(f"pad {pio} has no I/O standard")
        return f"PIO:IOTYPE={io_type}"

    def logic_of(self, pio):
        bel = self.design.cells[pio]["attributes"].get("NEXTPNR_BEL", "")
        return self.design.logic_at.get(bel)

    # register clock to pad, through the register of the I/O cell
    def io_output(self, pio, mode, pin, buffer_pin):
        logic = self.logic_of(pio)
        if logic is None:
            raise Failure(f"pad {pio} has no I/O cell")
        cell_delay = self.database.path(f"IOLOGIC:MODE={mode}", "CLK", pin)
        return cell_delay + self.route(logic, pin, pio, pin) + self.database.path(self.io_type(pio), buffer_pin, "PAD")

    # pad to the data input of the I/O cell's input register, and its setup and hold
    def io_input(self, pio):
        logic = self.logic_of(pio)
        if logic is None:
            raise Failure(f"pad {pio} has no I/O cell")
        delay = self.database.path(self.io_type(pio), "PAD", "PADDI") + self.route(pio, "O", logic, "PADDI")
        return delay, self.database.setup_hold("IOLOGIC:MODE=IREG", "DI")

    # the registers that a budget relies on must sit in the pad's I/O cell
    def require(self, pio, port, index, wanted):
        found = check_io_registers.pad_registers(self.design, pio)[0]
        if not wanted <= found:
            pad = port if index is None else f"{port}[{index}]"
            raise Failure(f"{pad}: no {' or '.join(sorted(wanted - found))} register in its I/O cell")

    # taps of the input delay in the pad's I/O cell, zero without one
    def delay_taps(self, pio):
        logic = self.logic_of(pio)
        if logic is None:
            raise Failure(f"pad {pio} has no I/O cell")
        return check_io_registers.delay_taps(self.design.cells[logic])

    # clock arrival at the registers of a clock that enters on a pin
    def pin_clock(self, port):
        pio = self.design.pad(port, None)
        bit = self.design.net(pio, "O")
        routes = [self.route(pio, "O", sink, sink_port) for sink, sink_port in self.design.sinks.get(bit, [])]
        if not routes:
            raise Failure(f"clock pin {port} drives nothing")
        return self.database.path(self.io_type(pio), "PAD", "PADDI") + hull(Span(r) for r in routes) + \
            self.figure("clock_insertion")

    def record(self, interface, item, span, source):
        self.rows.append([interface, item, f"{span.low:.3f}", f"{span.high:.3f}", source])

    def margin(self, interface, check, value):
        self.margins.append([interface, check, round(value, 3)])


def pll_phases(design):
    plls = [name for name, cell in design.cells.items() if cell["type"] == "EHXPLLL"]
    if len(plls) != 1:
        raise Failure(f"expected one EHXPLLL, found {len(plls)}")
    cell = design.cells[plls[0]]
    parameters = {key: str(value).strip() for key, value in cell["parameters"].items()}
    parameters.update({key: str(value).strip() for key, value in cell["attributes"].items()})

    def number(name):
        if name not in parameters:
            raise Failure(f"PLL has no parameter {name}")
        value = parameters[name]
        return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else float(value)

    if parameters.get("FEEDBK_PATH", "CLKOP").strip('"') != "CLKOP":
        raise Failure("PLL feedback is not from CLKOP")
    vco_mhz = number("FREQUENCY_PIN_CLKI") / number("CLKI_DIV") * number("CLKFB_DIV") * number("CLKOP_DIV")
    step = 1000.0 / vco_mhz
    phases = {}
    for output in ("CLKOS", "CLKOS3"):
        divider = number(f"{output}_DIV")
        phases[output] = (number(f"{output}_CPHASE") - (divider - 1) + number(f"{output}_FPHASE") / 8.0) * step
    return phases["CLKOS3"] - phases["CLKOS"], number("CLKOS_DIV") * step


def sdram(budget, period, phase):
    design = budget.design
    database = budget.database
    interface = "SDRAM"

    clock = budget.io_output(design.pad("sdram_clk", None), "ODDRX1F", "IOLDO", "PADDO")
    command = hull(budget.io_output(design.pad(port, index), "OREG", "IOLDO", "PADDO")
                   for port in SDRAM_COMMAND for index in design.bits(port))
    data_pads = [design.pad("sdram_dq", index) for index in design.bits("sdram_dq")]
    data = hull(budget.io_output(pio, "OREG", "IOLDO", "PADDO") for pio in data_pads)
    enable = hull(budget.io_output(pio, "TSREG", "IOLTO", "PADDT") for pio in data_pads)
    inputs = [budget.io_input(pio) for pio in data_pads]
    read = hull(delay for delay, _ in inputs)
    setup, hold = inputs[0][1]

    budget.record(interface, f"sdram_clk, clk_sdram edge to pad ({phase:.3f} ns after clk_mem)", clock,
                  "ODDRX1F and LVCMOS33 buffer from the database, routing")
    budget.record(interface, "command, address, DQM, CKE: clk_mem edge to pad", command,
                  "output register and buffer from the database, routing")
    budget.record(interface, "DQ write data: clk_mem edge to pad", data, "as above")
    budget.record(interface, "DQ enable: clk_mem edge to pad driven", enable, "tristate register and buffer")
    budget.record(interface, "DQ read: pad to input register", read, "input buffer from the database, routing")
    budget.record(interface, "DQ input register setup", Span(setup), "database")
    budget.record(interface, "DQ input register hold", Span(hold), "database")

    trace = budget.figure("sdram_trace")
    skew = budget.figure("clock_skew").high
    tis, tih = budget.figure("sdram_tis").high, budget.figure("sdram_tih").high
    tds, tdh = budget.figure("sdram_tds").high, budget.figure("sdram_tdh").high
    tac, toh = budget.figure("sdram_tac").high, budget.figure("sdram_toh").low
    tlz, thz = budget.figure("sdram_tlz").low, budget.figure("sdram_thz").high

    # Times count from the clk_mem edge that launches a signal, and the
    # SDRAM takes it at the clock edge launched phase later.
    clock_at_part = Span(phase) + clock + trace
    for name, signal, setup_part, hold_part in (("command", command, tis, tih), ("write data", data, tds, tdh)):
        at_part = signal + trace
        budget.margin(interface, f"{name} setup at the SDRAM",
                      clock_at_part.low - at_part.high - skew - setup_part)
        budget.margin(interface, f"{name} hold at the SDRAM",
                      at_part.low - (clock_at_part.high - period) - skew - hold_part)

    # A word driven after SDRAM clock edge k is taken at the clk_mem edge two
    # periods after the one that launched edge k.
    valid_from = clock_at_part.high + tac + trace.high + read.high
    valid_until = clock_at_part.low + period + toh + trace.low + read.low
    budget.margin(interface, "read data setup at the input register", 2 * period - skew - setup - valid_from)
    budget.margin(interface, "read data hold at the input register", valid_until - (2 * period + skew + hold))

    # READ at controller edge 0 reaches the part at the clock edge launched
    # phase after edge 1. The part lets go tHZ after edge n + CL. A WRITE at
    # controller edge READ_TO_WRITE drives DQ from the next edge.
    released_at_part = period * (1 + CAS_LATENCY) + clock_at_part.high + thz
    driven = period * (READ_TO_WRITE + 1) + enable.low - skew
    budget.margin(interface, "read to write, SDRAM released before the FPGA drives (FPGA pads)",
                  driven - (released_at_part + trace.high))
    budget.margin(interface, "read to write, SDRAM released before the FPGA drives (SDRAM pins)",
                  driven + trace.low - released_at_part)
    # The FPGA lets go one cycle after the last write word, and a READ at the
    # next command slot has the part drive from tLZ after edge n + CL - 1.
    released_fpga = period + enable.high + skew
    driven_part = period * CAS_LATENCY + clock_at_part.low + tlz + trace.low
    budget.margin(interface, "write to read, FPGA released before the SDRAM drives", driven_part - released_fpga)


def sensors(budget, side, clock_port):
    design = budget.design
    interface = f"sensor {side}"
    period = 1000.0 / 74.25
    duty = budget.figure("sensor_duty")
    low = period * (100.0 - duty.high) / 100.0
    high = period * duty.low / 100.0
    trace = budget.figure("sensor_trace")
    output = budget.figure("sensor_output")

    pin_clock = budget.pin_clock(clock_port)
    clock = pin_clock + trace
    pads = [design.pad(f"cam_{side}_data", index) for index in range(2, 10)]
    pads += [design.pad(f"cam_{side}_fv", None), design.pad(f"cam_{side}_lv", None)]
    inputs = [budget.io_input(pio) for pio in pads]
    data = hull(delay for delay, _ in inputs)
    setup, hold = inputs[0][1]
    budget.record(interface, f"{clock_port} pin to I/O registers", pin_clock,
                  "buffer from the database, routing to the global buffer, assumed insertion")
    budget.record(interface, "D[9:2], FV, LV: pad to input register", data, "database, routing")
    # launched on the falling edge, taken on the next rising edge
    budget.margin(interface, "setup at the input register",
                  low + clock.low - (output.high + trace.high + data.high) - setup)
    budget.margin(interface, "hold at the input register",
                  high + output.low + trace.low + data.low - clock.high - hold)


def usb(budget):
    design = budget.design
    interface = "USB FIFO"
    period = 1000.0 / 60.0
    trace = budget.figure("usb_trace")
    chip_output = budget.figure("usb_output")
    chip_setup = budget.figure("usb_setup").high
    chip_hold = budget.figure("usb_hold").high
    tap = budget.figure("input_delay_tap")

    pin_clock = budget.pin_clock("usb_clkout")
    clock = pin_clock + trace
    budget.record(interface, "CLKOUT pin to I/O registers", pin_clock,
                  "buffer from the database, routing to the global buffer, assumed insertion")

    # D, RXF# and TXE# pass the input delay of their I/O cell into its input register
    inputs, delays = [], []
    for port in USB_INPUTS:
        for index in design.bits(port):
            pio = design.pad(port, index)
            budget.require(pio, port, index, {"input"})
            inputs.append(budget.io_input(pio))
            taps = budget.delay_taps(pio)
            delays.append(Span(taps * tap.low, taps * tap.high))
    data_in = hull(delay for delay, _ in inputs)
    delay = hull(delays)
    setup, hold = inputs[0][1]
    budget.record(interface, "D, RXF#, TXE#: pad to input register, without the delay line", data_in,
                  "input buffer from the database, routing")
    budget.record(interface, "input delay line", delay, "taps from the routed design, assumed delay a tap")
    budget.margin(interface, "input setup at the I/O registers",
                  period + clock.low - (chip_output.high + trace.high + data_in.high + delay.high) - setup)
    budget.margin(interface, "input hold at the I/O registers",
                  chip_output.low + trace.low + data_in.low + delay.low - clock.high - hold)

    outputs = []
    for port in USB_OUTPUTS:
        for index in design.bits(port):
            pio = design.pad(port, index)
            wanted = {"output", "tristate"} if port == "usb_d" else {"output"}
            budget.require(pio, port, index, wanted)
            outputs.append(budget.io_output(pio, "OREG", "IOLDO", "PADDO"))
            if port == "usb_d":
                outputs.append(budget.io_output(pio, "TSREG", "IOLTO", "PADDT"))
    data_out = hull(outputs)
    budget.record(interface, "D, RD#, WR#, OE#, SIWU#: clk_usb edge to pad, and to D driven", data_out,
                  "output and tristate registers and buffer from the database, routing")
    at_chip = clock + data_out + trace
    budget.margin(interface, "output setup at the FIFO chip", period - chip_setup - at_chip.high)
    budget.margin(interface, "output hold at the FIFO chip", at_chip.low - chip_hold)


class Design(check_io_registers.Design):
    def __init__(self, path):
        super().__init__(path)
        self.sinks = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        self.sinks.setdefault(bit, []).append((name, port))
        self.pads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                bit = self.net(name, "B")
                if bit in self.port_of_bit:
                    self.pads[self.port_of_bit[bit]] = name

    def pad(self, port, index):
        if (port, index) not in self.pads:
            raise Failure(f"no pad {port}{'' if index is None else f'[{index}]'} in the routed design")
        return self.pads[(port, index)]

    def bits(self, port):
        found = sorted(index for name, index in self.pads if name == port)
        if not found:
            raise Failure(f"no pad of port {port} in the routed design")
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="JSON written by nextpnr --write")
    parser.add_argument("--lpf", required=True, help="constraints the design was routed with")
    parser.add_argument("--device", default="--85k --package CABGA554 --speed 8")
    parser.add_argument("--delays", required=True,
                        help="routed delay of every arc, written here by nextpnr unless it exists already")
    parser.add_argument("--reuse-delays", action="store_true", help="read --delays as it is")
    parser.add_argument("--cells", default=DEFAULT_CELLS, help="Trellis timing database, cells.json")
    parser.add_argument("--assumed", required=True, help="assumed figures (CSV)")
    parser.add_argument("--out", help="write the pad delays and margins to this JSON file")
    args = parser.parse_args()

    try:
        design = Design(args.routed)
        if not (args.reuse_delays and os.path.exists(args.delays)):
            check_crossings.dump_route_delays(args.routed, args.lpf, args.device, args.delays)
        with open(args.delays) as handle:
            arcs = json.load(handle)
        if not arcs:
            raise Failure(f"{args.delays}: no routed arcs")
        routing = {(driver, driver_port, sink, sink_port): delay
                   for driver, driver_port, sink, sink_port, delay in arcs}
        budget = Budget(design, routing, CellDatabase(args.cells), load_assumed(args.assumed))
        phase, period = pll_phases(design)
        sdram(budget, period, phase)
        sensors(budget, "l", "cam_l_pclk")
        sensors(budget, "r", "cam_r_pclk")
        usb(budget)
    except (Failure, check_crossings.Failure, check_io_registers.Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    for interface, item, low, high, source in budget.rows:
        print(f"     {interface:10s} {item}: {low} to {high} ns ({source})")
    passed = failed = 0
    for interface, check, value in budget.margins:
        if value < 0:
            failed += 1
            print(f"FAIL {interface:10s} {check}: margin {value:.2f} ns")
        else:
            passed += 1
            print(f"ok   {interface:10s} {check}: margin {value:.2f} ns")
    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"sdram_clock_phase_ns": round(phase, 4), "delays": budget.rows, "margins": budget.margins},
                      handle, indent=1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
