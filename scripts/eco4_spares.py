#!/usr/bin/env python3
import argparse
import sys

import eco_patch

APB_PORTS = ["pready", "pslverr"] + [f"prdata[{bit}]" for bit in range(32)]
APB_REGISTERS = {"pready": "u_apb.pready$", "pslverr": "u_apb.pslverr$"}
APB_REGISTERS.update({f"prdata[{bit}]": f"u_apb.u_prdata.q[{bit}]$" for bit in range(32)})
OUTPUT_PINS = {"Y", "QN", "GCLK"}


class Structure(Exception):
    pass


class Design:
    def __init__(self, path):
        self.netlist = eco_patch.Netlist(path, "pacer")
        self.driver = {}
        self.loads = {}
        for instance in self.netlist.instances.values():
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))

    def register(self, prefix):
        found = [instance for name, instance in self.netlist.instances.items() if name.startswith(prefix)]
        if len(found) != 1:
            raise Structure(f"{len(found)} registers named {prefix}*")
        return found[0]

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            raise Structure(f"{instance.name} has no net on {pin}")
        return bits[0]

    def driven_by(self, net, master_prefix):
        if net not in self.driver:
            raise Structure(f"net {net} has no driver")
        instance, pin = self.driver[net]
        if not instance.master.startswith(master_prefix):
            raise Structure(f"net {net} is driven by {instance.master} {instance.name}, not {master_prefix}")
        return instance

    def inverted(self, net):
        """The output of an inverter that reads net."""
        for instance, pin in self.loads.get(net, []):
            if instance.master.startswith("INV"):
                return self.net(instance, "Y")
        raise Structure(f"no inverter reads {net}")

    def registers_behind(self, net, seen=None):
        """Names of the registers and clock gates that net reaches through logic."""
        seen = set() if seen is None else seen
        ends = set()
        for instance, pin in self.loads.get(net, []):
            if instance.name in seen:
                continue
            seen.add(instance.name)
            if "$" in instance.name or instance.master.startswith("ICG"):
                ends.add(instance.name)
            elif "Y" in instance.pins:
                ends |= self.registers_behind(self.net(instance, "Y"), seen)
        return ends


# APB OUTPUTS
# Each output buffer of pready, pslverr and prdata reads an inverter of its register's QN, close
# to the pins. The inverter is moved onto the OR of that QN with the APB reset, so that it gives
# the register's value gated with the reset. The OR takes half of them from OR2 spares and half
# from AO222 with two pairs, and the long wires to it hang on the register's and on the gate's
# drive, not on the inverter's.
def apb_outputs(design, cells, moves, inputs):
    # The APB reset as its pclk synchronizer gives it: high from the fall of presetn on.
    apb_reset = design.net(design.register("u_apb_reset.rst_n_sync$"), "QN")
    inputs.add(apb_reset)
    for half in "ab":
        cells.append(f"BUFx4_ASAP7_75t_L apb_reset_{half}_cell (.A(old_{apb_reset}), .Y(apb_reset_{half}));")
    for index, port in enumerate(APB_PORTS):
        buffer = design.driven_by(port, "BUF")
        inverter = design.driven_by(design.net(buffer, "A"), "INV")
        register = design.register(APB_REGISTERS[port])
        inverted = design.net(register, "QN")
        if design.net(inverter, "A") != inverted:
            raise Structure(f"{port}: {inverter.name} does not invert {register.name}")
        inputs.add(inverted)
        name = port.replace("[", "_").replace("]", "")
        reset = f"apb_reset_{'ab'[index % 2]}"
        if index % 4 < 2:
            cells.append(f"OR2x2_ASAP7_75t_L {name}_gate_cell (.A(old_{inverted}), .B({reset}), .Y({name}_gated_n));")
        else:
            cells.append(f"AO222x2_ASAP7_75t_L {name}_gate_cell (.A1(old_{inverted}), .A2(old_{inverted}), "
                         f".B1({reset}), .B2({reset}), .Y({name}_gated_n));")
        moves.append((inverter.name, "A", inverted, f"{name}_gated_n"))


# HANDSHAKE
# The acknowledge and the read value clear only for the APB reset and the pclk end's reset, and
# hold while the main end is in reset for another cause. Each net is found by its structure
# around named registers, and any other structure stops the script.
def handshake(design, cells, moves, inputs):
    acknowledge = design.register("u_handshake.acknowledge_toggle$")
    pclk_reset_seen_n = design.net(design.register("u_handshake.u_pclk_reset.q$"), "QN")
    apb_reset_clk_n = design.net(design.register("apb_rst_clk_stages[1]$"), "QN")

    # The acknowledge's D is the synchronized request gated with the main end's reset.
    next_acknowledge = design.net(acknowledge, "D")
    gate = design.driven_by(next_acknowledge, "AND2")
    ends = [design.net(gate, pin) for pin in ("A", "B")]
    main_end_n = [net for net in ends if design.driver[net][0].master.startswith("AND4")]
    if len(main_end_n) != 1:
        raise Structure(f"{gate.name} reads no AND4 of the main end's reset")
    main_end_n = main_end_n[0]
    reset_terms = design.driven_by(main_end_n, "AND4")
    terms = {design.net(reset_terms, pin) for pin in ("A", "B", "C", "D")}
    if not {pclk_reset_seen_n, apb_reset_clk_n} <= terms:
        raise Structure(f"{reset_terms.name} does not read the pclk end's reset and the APB reset")
    acknowledge_value = design.inverted(design.net(acknowledge, "QN"))

    # The read value's clock gate opens for a read's request or for the main end's reset.
    clock_gate = design.register("u_handshake.u_read_value.u_gate.u_cell")
    enable = design.driven_by(design.net(clock_gate, "ENA"), "AO21")
    main_end = design.net(enable, "B")
    if design.net(design.driven_by(main_end, "INV"), "A") != main_end_n:
        raise Structure(f"{enable.name} B is not the main end's reset")
    request_pin = [pin for pin in ("A1", "A2") if design.driver[design.net(enable, pin)][0].master.startswith("AO32")]
    if len(request_pin) != 1:
        raise Structure(f"{enable.name} reads no request compare")
    request_pin = request_pin[0]
    mismatch = design.net(enable, request_pin)

    # Selects of the read value's D, which read the main end's reset and reach nothing else.
    selects = []
    for instance, pin in design.loads[main_end_n]:
        if not instance.master.startswith("AND3"):
            continue
        behind = design.registers_behind(design.net(instance, "Y"))
        if behind and all(name.startswith("u_handshake.u_read_value.q[") for name in behind):
            selects.append((instance, pin))
        elif any(name.startswith("u_handshake.u_read_value.") for name in behind):
            raise Structure(f"{instance.name} reaches the read value and {sorted(behind)[:3]}")
    if len(selects) != 4:
        raise Structure(f"{len(selects)} selects of the read value, where its four registers need four")

    inputs |= {pclk_reset_seen_n, apb_reset_clk_n, next_acknowledge, main_end, acknowledge_value, mismatch, main_end_n}
    cells += [
        f"AND2x2_ASAP7_75t_L end_reset_n_cell (.A(old_{apb_reset_clk_n}), .B(old_{pclk_reset_seen_n}), .Y(end_reset_n));",
        f"NAND2x1_ASAP7_75t_L end_reset_cell (.A(old_{apb_reset_clk_n}), .B(old_{pclk_reset_seen_n}), .Y(end_reset));",
        f"AND2x2_ASAP7_75t_L hold_cell (.A(end_reset_n), .B(old_{main_end}), .Y(hold));",
        f"AO222x2_ASAP7_75t_L acknowledge_next_cell (.A1(old_{next_acknowledge}), .A2(old_{next_acknowledge}), "
        f".B1(hold), .B2(old_{acknowledge_value}), .Y(acknowledge_next));",
        f"AND2x2_ASAP7_75t_L read_request_cell (.A(old_{mismatch}), .B(old_{main_end_n}), .Y(read_request));",
    ]
    moves.append((acknowledge.name, "D", next_acknowledge, "acknowledge_next"))
    moves.append((enable.name, request_pin, mismatch, "read_request"))
    moves.append((enable.name, "B", main_end, "end_reset"))
    for instance, pin in sorted(selects, key=lambda item: item[0].name):
        moves.append((instance.name, pin, main_end_n, "end_reset_n"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.3's netlist")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--moves", required=True)
    options = parser.parse_args()
    design = Design(options.old)
    cells, moves, inputs = [], [], set()
    try:
        apb_outputs(design, cells, moves, inputs)
        handshake(design, cells, moves, inputs)
    except Structure as fault:
        sys.exit(f"eco4_spares.py: {fault}")

    outputs = sorted({port for _, _, _, port in moves})
    wires = ["apb_reset_a", "apb_reset_b", "end_reset_n" if "end_reset_n" not in outputs else None, "hold"]
    wires = [wire for wire in wires if wire]
    ports = [f"old_{net}" for net in sorted(inputs)] + outputs
    with open(options.verilog, "w") as out:
        out.write(f"// Written by scripts/eco4_spares.py from {options.old.split('/')[-1]}.\n")
        out.write("module spare_logic (\n  " + ",\n  ".join(ports) + "\n);\n")
        out.write("".join(f"  input  old_{net};\n" for net in sorted(inputs)))
        out.write("".join(f"  output {port};\n" for port in outputs))
        out.write("".join(f"  wire   {wire};\n" for wire in wires))
        out.write("\n" + "".join(f"  {cell}\n" for cell in cells) + "endmodule\n")
    with open(options.moves, "w") as out:
        out.write("instance\tpin\twas\tport\n")
        out.write("".join("\t".join(row) + "\n" for row in moves))
    print(f"eco4_spares: {len(cells)} cells, {len(moves)} pin moves, {len(inputs)} old nets")


if __name__ == "__main__":
    main()
