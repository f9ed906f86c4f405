#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DRIVEN = {"clk", "hclk"}
CLOCK_TO_Q = 0.2

# The cell models switch in zero time, so a flop behind a clock gate or tree buffer would take the bit that its
# neighbour launched on the same edge. Each sequential cell gets a delay to its output to avoid that race.
SEQUENTIAL = {
    "sg13g2_sdfrbpq_1": [("posedge CLK", "Q")],
    "sg13g2_sdfrbpq_2": [("posedge CLK", "Q")],
    "sg13g2_sdfrbp_1": [("posedge CLK", "Q"), ("posedge CLK", "Q_N")],
    "sg13g2_sdfrbp_2": [("posedge CLK", "Q"), ("posedge CLK", "Q_N")],
    "sg13g2_dllrq_1": [("D", "Q"), ("negedge GATE_N", "Q")],
}


def read_ports(text):
    header = text[: text.index(");")]
    module = text[len(header):]
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module,
                                                 re.MULTILINE):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, width, name))
    return ports


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Prepare the scan shift simulation of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pdk", required=True, help="ihp-sg13g2 folder of the PDK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # ports of the block
    ports = read_ports(text)
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode", "rst_n", "hresetn", "clk", "hclk"):
        if needed not in names:
            raise SystemExit(f"FAIL netlist has no port {needed}")
    lines = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        start = " = '0" if direction == "input" and name not in DRIVEN else ""
        lines.append(f"{kind} {vector}{name}{start};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"hog u_hog (\n    {connections}\n);")
    (out / "ports.svh").write_text("\n".join(lines) + "\n")

    # sequential cells
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
    cells = []
    flops = 0
    for master, name in instance.findall(text):
        if master in SEQUENTIAL:
            cells.append((master, name[1:] if name.startswith("\\") else name))
            if master != "sg13g2_dllrq_1":
                flops += 1
    if flops == 0:
        raise SystemExit("FAIL netlist has no scan flops")

    sdf = ['(DELAYFILE', '(SDFVERSION "3.0")', '(DESIGN "hog")', '(TIMESCALE 1ns)']
    for master, name in cells:
        sdf.append(f'(CELL (CELLTYPE "{master}") (INSTANCE {sdf_name(name)})')
        paths = " ".join(f"(IOPATH ({source}) {sink} ({CLOCK_TO_Q}) ({CLOCK_TO_Q}))"
                         if source.startswith(("posedge", "negedge")) else
                         f"(IOPATH {source} {sink} ({CLOCK_TO_Q}) ({CLOCK_TO_Q}))"
                         for source, sink in SEQUENTIAL[master])
        sdf.append(f"  (DELAY (ABSOLUTE {paths})))")
    sdf.append(")")
    (out / "delays.sdf").write_text("\n".join(sdf) + "\n")

    # files
    pdk = Path(args.pdk)
    here = Path(__file__).resolve().parent
    files = [
        pdk / "libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
        pdk / "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        pdk / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        pdk / f"libs.ref/sg13g2_sram/verilog/{SRAM}.v",
        Path(args.netlist).resolve(),
        here / "scan_tb.sv",
    ]
    for path in files:
        if not path.exists():
            raise SystemExit(f"FAIL missing {path}")
    (out / "files.f").write_text("\n".join([f"-I{out.resolve()}"] + [str(path) for path in files]
                                           + [f"+flops={flops}", f"+sdf={(out / 'delays.sdf').resolve()}"]) + "\n")
    print(f"{flops} scan flops, {len(cells)} sequential cells delayed")


if __name__ == "__main__":
    main()
