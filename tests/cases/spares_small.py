#!/usr/bin/env python3
"""Write spares_small.def and spares_small.txt, a small routed block with spare groups."""

import random
import sys
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd__"
MIX = [("nand2_2", 2), ("nor2_2", 2), ("inv_2", 2), ("mux2_1", 1), ("a21o_1", 1), ("buf_4", 1), ("sdfrtp_1", 1)]
INPUTS = {"nand2": "A B", "nor2": "A B", "inv": "A", "mux2": "A0 A1 S", "a21o": "A1 A2 B1", "buf": "A",
          "sdfrtp": "CLK D SCD SCE RESET_B"}
OUTPUTS = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "a21o": "X", "buf": "X", "sdfrtp": "Q"}

# logic cells: cell, input pins, output pin
LOGIC = [("nand2_1", "A B", "Y"), ("inv_1", "A", "Y"), ("a22o_1", "A1 A2 B1 B2", "X"), ("buf_2", "A", "X"),
         ("sdfxtp_1", "D SCD SCE", "Q"), ("o21ai_0", "A1 A2 B1", "Y"), ("xor2_1", "A B", "X")]

DBU = 1000
DIE = (600, 400)
ROW = 2.72
SITE = 0.46
MACRO = (430, 270)
SITES = [(90, 90), (300, 80), (510, 90), (90, 300), (290, 290), (510, 200)]
UNIT_AREA = (245, 245, 335, 335)
UNITS = ["u_regs.cfg_q\\[{}\\]$_DFFE_PP_", "u_tracker.count\\[{}\\]$_DFF_P_", "u_tdd\\.lead\\[{}\\]",
         "u_status.flag_{}", "u_commands.op\\[{}\\]$_DFF_P_"]
OTHERS = ["u_corr.acc\\[{}\\]$_DFF_P_", "_{:05d}_", "u_ingress.sample_{}"]


def snap(x, y):
    row = max(1, min(int(y / ROW), int(DIE[1] / ROW) - 2))
    return round(int(x / SITE) * SITE * DBU), round(row * ROW * DBU), "FS" if row % 2 else "N"


def in_macro(x, y):
    return x > MACRO[0] - 10 and y > MACRO[1] - 10


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    rng = random.Random(13)
    components = []
    nets = []

    # logic and unit cells
    logic = []
    while len(logic) < 120:
        x, y = rng.uniform(12, DIE[0] - 12), rng.uniform(12, DIE[1] - 12)
        if in_macro(x, y):
            continue
        if len(logic) < 40:
            x, y = rng.uniform(*UNIT_AREA[0::2]), rng.uniform(*UNIT_AREA[1::2])
            name = UNITS[len(logic) % len(UNITS)].format(len(logic))
        else:
            name = OTHERS[len(logic) % len(OTHERS)].format(len(logic))
        cell, ins, out = LOGIC[rng.randrange(len(LOGIC))]
        logic.append((name, cell, ins.split(), out))
        components.append(f"    - {name} {LIBRARY}{cell} + PLACED ( {'{} {} ) {}'.format(*snap(x, y))} ;")
    components.append(f"    - u_ring.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( {MACRO[0] * DBU} "
                      f"{MACRO[1] * DBU} ) N + HALO 5000 5000 5000 5000 ;")
    for index, x in enumerate(range(20, DIE[0], 100)):
        for y in (20, 140, 260, 380):
            if not in_macro(x, y):
                components.append(f"    - TAP_{index}_{y} {LIBRARY}tapvpwrvgnd_1 + SOURCE DIST + FIXED "
                                  f"( {'{} {} ) {}'.format(*snap(x, y))} ;")
    for index in range(24):
        x, y = rng.uniform(12, DIE[0] - 12), rng.uniform(12, DIE[1] - 12)
        cell = "decap_4" if index % 4 == 0 else f"fill_{1 << (index % 4)}"
        if not in_macro(x, y):
            components.append(f"    - FILLER_{index} {LIBRARY}{cell} + SOURCE DIST + PLACED "
                              f"( {'{} {} ) {}'.format(*snap(x, y))} ;")

    # spare groups in the flow's naming: kind and index without a separator
    listing = ["# spare cells: instance, cell, group (synthetic case for scripts/spare_check.py)"]
    for group, (sx, sy) in enumerate(SITES):
        label = f"spare_g{group:03d}"
        slot = 0
        tie_pins = [f"( {label}_tie LO )"]
        listing.append(f"{label}_tie {LIBRARY}conb_1 {label}")
        components.append(f"    - {label}_tie {LIBRARY}conb_1 + PLACED ( {'{} {} ) {}'.format(*snap(sx, sy))} ;")
        for cell, count in MIX:
            kind = cell.rsplit("_", 1)[0]
            for index in range(count):
                slot += 1
                name = f"{label}_{kind}{index}"
                x, y = sx + 5.52 * (slot % 4), sy + ROW * (slot // 4)
                components.append(f"    - {name} {LIBRARY}{cell} + PLACED ( {'{} {} ) {}'.format(*snap(x, y))} ;")
                listing.append(f"{name} {LIBRARY}{cell} {label}")
                tie_pins += [f"( {name} {pin} )" for pin in INPUTS[kind].split()]
                if group % 2:
                    nets.append(f"    - {name}_out ( {name} {OUTPUTS[kind]} ) + USE SIGNAL ;")
        lines = [" ".join(tie_pins[at:at + 6]) for at in range(0, len(tie_pins), 6)]
        nets.append(f"    - {label}_lo " + "\n      ".join(lines) + " + USE SIGNAL\n"
                    f"      + ROUTED met1 ( {sx * DBU} {sy * DBU} ) ( * {sy * DBU + 8160} ) ;")

    # logic nets: each cell drives one to three others
    for index, (name, cell, ins, out) in enumerate(logic):
        loads = rng.sample(range(len(logic)), 3)[:rng.randint(1, 3)]
        pins = [f"( {name} {out} )"] + [f"( {logic[load][0]} {rng.choice(logic[load][2])} )" for load in loads
                                        if load != index]
        route = "" if index % 3 else f"\n      + ROUTED met2 ( {1000 * index} 5000 ) ( * 9000 )\n      NEW met1 " \
                                      f"( {1000 * index} 9000 ) ( {1000 * index + 4000} * ) ;"
        nets.append(f"    - _{index:04d}_ {' '.join(pins)} + USE SIGNAL" + (route or " ;"))
    nets.append("    - clk ( PIN clk ) " + " ".join(f"( {name} CLK )" for name, cell, _, _ in logic
                                                     if cell.startswith("sdf")) + " + USE CLOCK ;")

    rows = [f"ROW ROW_{row} unithd 0 {round(row * ROW * DBU)} {'FS' if row % 2 else 'N'} DO {int(DIE[0] / SITE)} "
            f"BY 1 STEP 460 0 ;" for row in range(1, int(DIE[1] / ROW) - 1, 40)]
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spares_small ;",
        f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {DIE[0] * DBU} {DIE[1] * DBU} ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL", "      + PORT",
        "        + LAYER met3 ( -300 -300 ) ( 300 300 )", "        + PLACED ( 0 200000 ) E ;", "END PINS",
        "SPECIALNETS 2 ;",
        "    - VGND ( * VGND ) + USE GROUND", "      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 600000 * ) ;",
        "    - VPWR ( * VPWR ) + USE POWER", "      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 600000 * ) ;",
        "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    (folder / "spares_small.def").write_text(text)
    (folder / "spares_small.txt").write_text("\n".join(listing) + "\n")
    print(f"spares_small: {len(components)} components, {len(nets)} nets, {len(SITES)} spare groups, "
          f"{len(text)} bytes")


if __name__ == "__main__":
    main()
