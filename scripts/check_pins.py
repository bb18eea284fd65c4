#!/usr/bin/env python3
"""Check the LPF against the synthesized top level and the package of the LFE5U-85F CABGA554."""
import argparse
import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
TOP = "archerfish_top"

# Bank of every port group, and the clock pin function each clock needs
BANK_RULES = [
    (r"ref_clk_p", 2),
    (r"rx0_.*", 7),
    (r"rx1_.*", 6),
    (r"tx0_.*", 2),
    (r"tx1_.*", 3),
    (r"(rgmii_.*|mdc|mdio|phy_reset_n)", 0),
]
CLOCK_PINS = {
    "ref_clk_p": r"URC_GPLL\dT_IN",
    "rx0_clk_p": r"PCLKT7_\d",
    "rx1_clk_p": r"PCLKT6_\d",
    "rgmii_rxc": r"PCLKT0_\d",
}
# I/O standard of every port group: the links and the reference are LVDS at 2.5 V
STANDARD_RULES = [
    (r"(ref_clk_p|rx[01]_.*|tx[01]_.*)", "LVDS"),
    (r"(rgmii_.*|mdc|mdio|phy_reset_n)", "LVCMOS25"),
]
VOLTAGE = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8,
           "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVTTL33": 3.3}
COMMAND = re.compile(r'^(LOCATE\s+COMP|IOBUF\s+PORT|FREQUENCY\s+PORT|FREQUENCY\s+NET)\s+"([^"]+)"\s*(.*)$')


def read_ports(netlist):
    design = json.loads(Path(netlist).read_text())
    module = design["modules"].get(TOP)
    if module is None:
        raise SystemExit(f"{netlist}: no module {TOP}")
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        for index in range(width):
            bit = offset + (width - 1 - index if port.get("upto") else index)
            ports[name if width == 1 else f"{name}[{bit}]"] = port["direction"]
    return module, ports


def clock_nets(module):
    """Nets driven by PLL or divider outputs, and port bits feeding clock inputs."""
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
    generated, sinks = {}, set()
    for cell_name, cell in module["cells"].items():
        outputs = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "CLKDIVF": ("CDIVX",)}.get(cell["type"], ())
        for pin in outputs:
            if cell["type"] == "EHXPLLL" and cell["parameters"].get(f"{pin}_ENABLE", "DISABLED") != "ENABLED":
                continue
            for bit in cell["connections"].get(pin, []):
                if bit in names:
                    generated[f"{cell_name}.{pin}"] = names[bit]
        inputs = {"EHXPLLL": ("CLKI",), "ECLKSYNCB": ("ECLKI",), "ECLKBRIDGECS": ("CLK0",),
                  "IDDRX1F": ("SCLK",)}.get(cell["type"], ())
        for pin in inputs:
            sinks.update(cell["connections"].get(pin, []))
    clock_ports = set()
    for name, port in module["ports"].items():
        if port["direction"] == "input" and len(port["bits"]) == 1 and port["bits"][0] in sinks:
            clock_ports.add(name)
    return generated, clock_ports, set(module["netnames"])


def read_lpf(path, errors):
    locate, iobuf, port_freq, net_freq = {}, {}, {}, {}
    text = Path(path).read_text()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"(#|//).*", "", line).strip()
        if line:
            statements.append((number, line))
    buffer, start = "", None
    for number, line in statements:
        if not buffer:
            start = number
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            command = command.strip()
            match = COMMAND.match(command)
            if not match:
                errors.append(f"{path}:{start}: cannot parse '{command}'")
            else:
                kind, name, rest = match.groups()
                kind = " ".join(kind.split())
                if kind == "LOCATE COMP":
                    site = re.fullmatch(r'SITE\s+"([^"]+)"', rest.strip())
                    if not site:
                        errors.append(f"{path}:{start}: LOCATE of {name} has no SITE")
                    elif name in locate:
                        errors.append(f"{path}:{start}: {name} located twice")
                    else:
                        locate[name] = site.group(1)
                elif kind == "IOBUF PORT":
                    settings = dict(item.split("=", 1) for item in rest.split() if "=" in item)
                    if len(settings) != len(rest.split()):
                        errors.append(f"{path}:{start}: cannot parse IOBUF settings '{rest}'")
                    iobuf.setdefault(name, {}).update(settings)
                else:
                    frequency = re.fullmatch(r"([0-9.]+)\s+MHZ", rest.strip(), re.IGNORECASE)
                    if not frequency:
                        errors.append(f"{path}:{start}: cannot parse frequency '{rest}'")
                        continue
                    (port_freq if kind == "FREQUENCY PORT" else net_freq)[name] = float(frequency.group(1))
            start = number
    if buffer.strip():
        errors.append(f"{path}: statement without ';' at the end of the file")
    return locate, iobuf, port_freq, net_freq


def read_package():
    iodb = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        pins[name] = dict(meta[key], name=name)
    by_site = {(p["row"], p["col"], p["pio"]): p for p in pins.values()}
    return pins, by_site


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="synthesized netlist")
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()

    errors = []
    module, ports = read_ports(args.json)
    generated, clock_ports, net_names = clock_nets(module)
    locate, iobuf, port_freq, net_freq = read_lpf(args.lpf, errors)
    pins, by_site = read_package()

    # Names in the LPF that the design does not have
    for kind, table in (("LOCATE", locate), ("IOBUF", iobuf), ("FREQUENCY PORT", port_freq)):
        for name in table:
            if name not in ports:
                errors.append(f"{kind} names {name}, which is not a port of {TOP}")
    for name in net_freq:
        if name not in net_names:
            errors.append(f"FREQUENCY NET names {name}, which is not a net of {TOP}")

    # Every port placed, buffered and in its bank
    used = {}
    bank_voltage = {}
    for port, direction in sorted(ports.items()):
        site = locate.get(port)
        settings = iobuf.get(port, {})
        io_type = settings.get("IO_TYPE")
        if site is None:
            errors.append(f"{port} has no LOCATE")
        if io_type is None:
            errors.append(f"{port} has no IO_TYPE")
        else:
            standard = next((s for pattern, s in STANDARD_RULES if re.fullmatch(pattern, port.split("[")[0])), None)
            if standard is None:
                errors.append(f"{port} has no I/O standard rule")
            elif io_type != standard:
                errors.append(f"{port} is {io_type}, its group needs {standard}")
        if site is None:
            continue
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port} is on {site}, which is not a {PACKAGE} pin")
            continue
        claimed = [pin]
        if io_type == "LVDS":
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{port} is LVDS on {site}, a complement pin")
            else:
                claimed.append(by_site[(pin["row"], pin["col"], chr(ord(pin["pio"]) + 1))])
            if direction == "output" and (pin["pio"] != "A" or pin["col"] not in (0, max(p["col"] for p in pins.values()))):
                errors.append(f"{port} is an LVDS output on {site}, which has no true LVDS driver")
            if direction == "input" and settings.get("DIFFRESISTOR") != "100":
                errors.append(f"{port} is an LVDS input without DIFFRESISTOR=100")
        for claim in claimed:
            if claim["name"] in used:
                errors.append(f"{port} and {used[claim['name']]} both use pin {claim['name']}")
            used[claim["name"]] = port
        rule = [bank for pattern, bank in BANK_RULES if re.fullmatch(pattern, port.split("[")[0])]
        if not rule:
            errors.append(f"{port} has no bank rule")
        elif pin["bank"] != rule[0]:
            errors.append(f"{port} is on {site} in bank {pin['bank']}, its group belongs in bank {rule[0]}")
        if port in CLOCK_PINS and not re.fullmatch(CLOCK_PINS[port], pin.get("function", "")):
            errors.append(f"{port} is on {site} ({pin.get('function') or 'no clock function'}), "
                          f"it needs a {CLOCK_PINS[port]} pin")
        if io_type is not None:
            if io_type not in VOLTAGE:
                errors.append(f"{port} has unknown IO_TYPE {io_type}")
            else:
                bank_voltage.setdefault(pin["bank"], {}).setdefault(VOLTAGE[io_type], port)
    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            errors.append(f"bank {bank} mixes VCCIO " + ", ".join(f"{v} V ({p})" for v, p in sorted(voltages.items())))
        elif 2.5 not in voltages:
            errors.append(f"bank {bank} is not at 2.5 V")

    # Every clock constrained
    for port in sorted(clock_ports):
        if port not in port_freq:
            errors.append(f"clock input {port} has no FREQUENCY PORT")
    for pin, names in sorted(generated.items()):
        if not names & set(net_freq):
            errors.append(f"clock from {pin} (net {sorted(names)[0]}) has no FREQUENCY NET")

    for message in errors:
        print(message)
    if errors:
        print(f"pin check failed with {len(errors)} errors")
        return 1
    print(f"pin check passed: {len(ports)} port bits, {len(port_freq)} port and {len(net_freq)} net clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
