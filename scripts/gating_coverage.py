#!/usr/bin/env python3
"""Scan and clock-gating coverage of one level's netlist: how many registers
are scan flip-flops, and how many register and macro clock pins are reached
through a clock gate. Clock paths are traced back through buffers and
inverters to a gate or to the clock port."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "scan"))
from netlist import parse_netlist  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF)")
SCAN_REGISTER = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rdata_out"}
MACRO_CLOCK_PINS = {"rclk", "wclk"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    args = parser.parse_args()

    module = parse_netlist(Path(args.netlist).read_text())[args.top]
    drivers = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = instance

    def gated(net):
        seen = 0
        while net in drivers:
            driver = drivers[net]
            if GATE.match(driver.master):
                return True
            if not REPEATER.match(driver.master) or seen > 64:
                return False
            net = driver.pins["A"][0]
            seen += 1
        return False

    registers = gated_registers = scan_registers = 0
    macro_pins = gated_macro_pins = 0
    for instance in module.instances.values():
        if REGISTER.match(instance.master):
            registers += 1
            scan_registers += bool(SCAN_REGISTER.match(instance.master))
            gated_registers += gated(instance.pins["CLK"][0])
        elif instance.master == args.macro:
            for pin in MACRO_CLOCK_PINS:
                macro_pins += 1
                gated_macro_pins += gated(instance.pins[pin][0])
    if registers == 0:
        sys.exit(f"{args.netlist}: no registers in {args.top}")

    print(f"{args.top} registers {registers} scan {scan_registers} ({100.0 * scan_registers / registers:.1f}%) "
          f"gated {gated_registers} ({100.0 * gated_registers / registers:.1f}%) "
          f"macro_clock_pins {macro_pins} gated {gated_macro_pins}")


if __name__ == "__main__":
    main()
