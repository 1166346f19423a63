#!/usr/bin/env python3
import argparse
import sys

from eco4_spares import Design, Structure


def main_reset_source(design, net):
    """Walk back from net through buffers and inverters to main_rst's register. True when net
    carries main_rst itself, False when it carries its inverse."""
    inverted = False
    while True:
        if net not in design.driver:
            raise Structure(f"net {net} has no driver")
        instance, pin = design.driver[net]
        if instance.name.startswith("main_rst$"):
            # The scan flop gives only QN.
            return (pin == "QN") == inverted
        if not (instance.master.startswith("BUF") or instance.master.startswith("INV")):
            raise Structure(f"net {net} is driven by {instance.master} {instance.name}, not a buffer of main_rst")
        if instance.master.startswith("INV"):
            inverted = not inverted
        net = design.net(instance, "A")


# MAIN END HOLD
# The main end's hold flag is set by the main reset alone, D = main_rst | waiting & ~pclk_rst_seen.
# Its set term moves onto a NAND of the inverted main reset, which the inverter ahead of that term
# reads, and the inverted clk copy of the APB reset, so that either reset sets the flag.
def main_end_hold(design, cells, moves, inputs):
    waiting = design.register("u_handshake.waiting$")
    pclk_reset_seen_n = design.net(design.register("u_handshake.u_pclk_reset.q$"), "QN")
    apb_reset_clk_n = design.net(design.register("apb_rst_clk_stages[1]$"), "QN")

    next_waiting = design.net(waiting, "D")
    gate = design.driven_by(next_waiting, "AO21")
    if design.net(gate, "A1") != pclk_reset_seen_n:
        raise Structure(f"{gate.name} A1 is not the pclk end's reset as the main end sees it")
    if design.net(gate, "A2") != design.inverted(design.net(waiting, "QN")):
        raise Structure(f"{gate.name} A2 is not the hold flag")

    set_term = design.net(gate, "B")
    set_inverter = design.driven_by(set_term, "INV")
    main_reset_n = design.net(set_inverter, "A")
    if main_reset_source(design, set_term) is not True:
        raise Structure(f"{gate.name} B is not main_rst")

    inputs |= {main_reset_n, apb_reset_clk_n}
    cells.append(f"NAND2x1_ASAP7_75t_L hold_set_cell (.A(old_{main_reset_n}), .B(old_{apb_reset_clk_n}), .Y(hold_set));")
    moves.append((gate.name, "B", set_term, "hold_set"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.4's netlist")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--moves", required=True)
    options = parser.parse_args()
    design = Design(options.old)
    cells, moves, inputs = [], [], set()
    try:
        main_end_hold(design, cells, moves, inputs)
    except Structure as fault:
        sys.exit(f"eco5_spares.py: {fault}")

    outputs = sorted({port for _, _, _, port in moves})
    ports = [f"old_{net}" for net in sorted(inputs)] + outputs
    with open(options.verilog, "w") as out:
        out.write(f"// Written by scripts/eco5_spares.py from {options.old.split('/')[-1]}.\n")
        out.write("module spare_logic (\n  " + ",\n  ".join(ports) + "\n);\n")
        out.write("".join(f"  input  old_{net};\n" for net in sorted(inputs)))
        out.write("".join(f"  output {port};\n" for port in outputs))
        out.write("\n" + "".join(f"  {cell}\n" for cell in cells) + "endmodule\n")
    with open(options.moves, "w") as out:
        out.write("instance\tpin\twas\tport\n")
        out.write("".join("\t".join(row) + "\n" for row in moves))
    print(f"eco5_spares: {len(cells)} cells, {len(moves)} pin moves, {len(inputs)} old nets")


if __name__ == "__main__":
    main()
