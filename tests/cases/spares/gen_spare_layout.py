#!/usr/bin/env python3
# ============================================================================
# gen_spare_layout.py   Small layout with spare groups for check_spares
# ============================================================================

import argparse
import pathlib

UNIT       = 1000
SITE       = 0.48
ROW_HEIGHT = 3.78
DIE        = (440.0, 151.2)
ROWS       = 40

SPARE_KINDS = [
    ("inv_a",  "sg13g2_inv_1",    1.44), ("inv_b",  "sg13g2_inv_1",    1.44),
    ("nand_a", "sg13g2_nand2_1",  1.92), ("nand_b", "sg13g2_nand2_1",  1.92),
    ("nor_a",  "sg13g2_nor2_1",   1.92), ("nor_b",  "sg13g2_nor2_1",   1.92),
    ("aoi",    "sg13g2_a21oi_1",  2.40), ("mux",    "sg13g2_mux2_1",   4.80),
    ("xor",    "sg13g2_xor2_1",   3.84), ("buf",    "sg13g2_buf_1",    1.92),
    ("flop_a", "sg13g2_dfrbpq_1", 12.96), ("flop_b", "sg13g2_dfrbpq_1", 12.96),
]
SPARE_INPUTS = {
    "sg13g2_inv_1": ["A"], "sg13g2_nand2_1": ["A", "B"], "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_xor2_1": ["A", "B"], "sg13g2_buf_1": ["A"],
    "sg13g2_dfrbpq_1": ["D", "RESET_B"],
}
TIE_WIDTH  = 1.92
TIE_FANOUT = 8

# Group centres, row 20 of 40, one group in each third of the die
GROUP_X   = [75.0, 220.0, 365.0]
GROUP_ROW = 20

# The array of scan flip-flops stands in for the block's logic area, so
# that three groups come to about 1.6% of it
LOGIC_MASTER = ("sg13g2_sdfrbpq_1", 16.8)
LOGIC_PITCH  = 25.92


def dbu(value):
    return int(round(value * UNIT))


def snap(value, step):
    return round(value / step) * step


def orientation(row):
    return "N" if row % 2 == 0 else "FS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).with_name("spares.def")))
    arguments = parser.parse_args()

    components = []
    nets = []

    def component(name, master, x, row, status="PLACED"):
        y = row * ROW_HEIGHT
        components.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation(row)} ;")

    # Clock tree with a test mux at the root and one gated branch
    component("u_clk_mux.u_cell", "sg13g2_mux2_1", 4.80, 19)
    component("clkbuf_0_clk", "sg13g2_buf_8", 11.52, 19)
    component("clkbuf_leaf_0_clk", "sg13g2_buf_4", 140.16, 19)
    component("clkbuf_leaf_1_clk", "sg13g2_buf_4", 300.00, 19)
    component("u_gate.u_cell", "sg13g2_slgcp_1", 320.16, 19)
    component("u_enable", "sg13g2_nand2_1", 330.24, 19)

    # Logic array, clear of the group rows
    logic = {}
    for row in range(ROWS):
        if row in (GROUP_ROW - 1, GROUP_ROW, GROUP_ROW + 1):
            continue
        for column in range(int((DIE[0] - LOGIC_MASTER[1]) // LOGIC_PITCH) + 1):
            name = f"logic_{row:02d}_{column:02d}"
            component(name, LOGIC_MASTER[0], snap(2.4 + column * LOGIC_PITCH, SITE), row)
            logic[(row, column)] = name

    # Spare groups and their ties
    leaf_loads = {0: [], 1: []}
    for index, centre in enumerate(GROUP_X):
        prefix = f"spare_{index:03d}"
        row_x = [snap(centre - 14.0, SITE)] * 2
        low_pins, high_pins = [], []
        for number, (kind, master, width) in enumerate(SPARE_KINDS):
            row = number % 2
            component(f"{prefix}_{kind}", master, row_x[row], GROUP_ROW + row, "FIXED")
            row_x[row] = snap(row_x[row] + width, SITE)
            for pin in SPARE_INPUTS[master]:
                (high_pins if pin == "RESET_B" else low_pins).append(f"( {prefix}_{kind} {pin} )")
            if master == "sg13g2_dfrbpq_1":
                leaf_loads[0 if centre < 300.0 else 1].append(f"( {prefix}_{kind} CLK )")

        ties = [(f"{prefix}_tie_high", "sg13g2_tiehi", "L_HI", f"{prefix}_high", high_pins)]
        for first in range(0, len(low_pins), TIE_FANOUT):
            number = first // TIE_FANOUT
            ties.append((f"{prefix}_tie_low_{number}", "sg13g2_tielo", "L_LO", f"{prefix}_low_{number}",
                         low_pins[first:first + TIE_FANOUT]))
        for name, master, output, net, pins in ties:
            component(name, master, row_x[0], GROUP_ROW, "FIXED")
            row_x[0] = snap(row_x[0] + TIE_WIDTH, SITE)
            nets.append(f"    - {net} ( {name} {output} ) {' '.join(pins)} + USE SIGNAL ;")

    # Clock nets
    west = " ".join(f"( {logic[(row, 0)]} CLK )" for row in (0, 1))
    east = " ".join(f"( {logic[(row, 16)]} CLK )" for row in (0, 1))
    gated = " ".join(f"( {logic[(row, 12)]} CLK )" for row in (0, 1))
    nets += [
        "    - clk ( PIN clk ) ( u_clk_mux.u_cell A0 ) + USE CLOCK ;",
        "    - test_clk ( PIN test_clk ) ( u_clk_mux.u_cell A1 ) + USE CLOCK ;",
        "    - test_mode ( PIN test_mode ) ( u_clk_mux.u_cell S ) ( u_gate.u_cell SCE ) + USE SIGNAL ;",
        "    - clk_root ( u_clk_mux.u_cell X ) ( clkbuf_0_clk A ) + USE CLOCK ;",
        "    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_leaf_0_clk A ) ( clkbuf_leaf_1_clk A ) + USE CLOCK ;",
        f"    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) {west} {' '.join(leaf_loads[0])} + USE CLOCK ;",
        f"    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk X ) ( u_gate.u_cell CLK ) {east} "
        f"{' '.join(leaf_loads[1])} + USE CLOCK ;",
        f"    - gated_clk ( u_gate.u_cell GCLK ) {gated} + USE CLOCK ;",
        f"    - gate_enable ( u_enable Y ) ( u_gate.u_cell GATE ) + USE SIGNAL ;",
    ]

    pins = [
        ("clk", "INPUT", 0.0, 75.6),
        ("test_clk", "INPUT", 0.0, 90.72),
        ("test_mode", "INPUT", 0.0, 105.84),
    ]

    lines = [
        "# generated by tests/cases/spares/gen_spare_layout.py, do not edit",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN spare_case ;",
        f"UNITS DISTANCE MICRONS {UNIT} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
    ]
    sites = int(DIE[0] / SITE)
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} CoreSite 0 {dbu(row * ROW_HEIGHT)} {orientation(row)} "
                     f"DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( {dbu(x) + 150} {dbu(y)} ) E ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
