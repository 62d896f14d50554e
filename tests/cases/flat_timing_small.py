import argparse
from pathlib import Path

# A small ite_top with four ite_slice instances, their netlists and lumped parasitics. Each slice
# holds two flops with a chain of inverters between them, and the top joins the slices in a ring
# through flops of its own. Together with flat_timing_small.sdc every level has paths that fail
# setup, and the flat timing check must fail on it.
FLOP = "DFFHQNx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_R"
STAGES = 12
SLICES = 4


def spef_header(design):
    return f"""*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "0"
*PROGRAM "0"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
"""


def spef_net(name, connections):
    # connections: (pin or port, direction); each net is a 2 fF lump behind 10 ohm to every load
    lines = [f"*D_NET {name} 0.002", "*CONN"]
    for pin, direction in connections:
        kind = "*P" if ":" not in pin else "*I"
        lines.append(f"{kind} {pin} {direction}")
    lines.extend(["*CAP", f"1 {connections[0][0]} 0.002", "*RES"])
    for index, (pin, _) in enumerate(connections[1:]):
        lines.append(f"{index + 1} {connections[0][0]} {pin} 10")
    lines.extend(["*END", ""])
    return "\n".join(lines)


def slice_files():
    cells = [f"  {FLOP} launch (.CLK(clk), .D(d), .QN(n0));"]
    nets = [("clk", [("clk", "I"), ("launch:CLK", "I"), ("capture:CLK", "I")]), ("d", [("d", "I"), ("launch:D", "I")])]
    for stage in range(STAGES):
        cells.append(f"  {INVERTER} stage{stage} (.A(n{stage}), .Y(n{stage + 1}));")
        nets.append((f"n{stage}", [(f"{'launch:QN' if stage == 0 else f'stage{stage - 1}:Y'}", "O"),
                                   (f"stage{stage}:A", "I")]))
    cells.append(f"  {FLOP} capture (.CLK(clk), .D(n{STAGES}), .QN(q));")
    nets.append((f"n{STAGES}", [(f"stage{STAGES - 1}:Y", "O"), ("capture:D", "I")]))
    nets.append(("q", [("capture:QN", "O"), ("q", "O")]))
    wires = " ".join(f"n{stage}," for stage in range(STAGES)) + f" n{STAGES};"
    netlist = "\n".join(["module ite_slice (clk, d, q);", "  input clk;", "  input d;", "  output q;",
                         f"  wire {wires}", *cells, "endmodule", ""])
    spef = spef_header("ite_slice") + "clk I\nd I\nq O\n\n" + "\n".join(spef_net(*net) for net in nets)
    return netlist, spef


def top_files():
    cells = []
    nets = [("clk", [("clk", "I"), *[(f"u_slice{index}:clk", "I") for index in range(SLICES)],
                     *[(f"ring{index}:CLK", "I") for index in range(SLICES)]])]
    for index in range(SLICES):
        following = (index + 1) % SLICES
        cells.append(f"  ite_slice u_slice{index} (.clk(clk), .d(to{index}), .q(from{index}));")
        cells.append(f"  {FLOP} ring{index} (.CLK(clk), .D(from{index}), .QN(to{following}));")
        nets.append((f"from{index}", [(f"u_slice{index}:q", "O"), (f"ring{index}:D", "I")]))
        nets.append((f"to{following}", [(f"ring{index}:QN", "O"), (f"u_slice{following}:d", "I")]))
    wires = ", ".join([f"from{index}" for index in range(SLICES)] + [f"to{index}" for index in range(SLICES)])
    netlist = "\n".join(["module ite_top (clk);", "  input clk;", f"  wire {wires};", *cells, "endmodule", ""])
    spef = spef_header("ite_top") + "clk I\n\n" + "\n".join(spef_net(*net) for net in nets)
    return netlist, spef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for design, (netlist, spef) in {"ite_slice": slice_files(), "ite_top": top_files()}.items():
        (out / f"{design}.v").write_text(netlist)
        (out / f"{design}.spef").write_text(spef)


if __name__ == "__main__":
    main()
