#!/usr/bin/env python3
# Small DEFs for the layout figures, one good and one bad of each kind

import argparse
import sys
from pathlib import Path

SITE_WIDTH = 54
ROW_HEIGHT = 270
ROW_SITES = 1000
ROWS = 4
INVERTER_WIDTH = 162
MACRO_WIDTH = 8360
MACRO_HEIGHT = 33600

# Each case: level, share of SLVT inverters, utilization of the rows and the gaps between three macros, in dbu
CASES = {
    "port_good": ("xbar_port", 0.10, 0.58, None),
    "port_slvt_heavy": ("xbar_port", 0.40, 0.58, None),
    "port_utilization_high": ("xbar_port", 0.10, 0.70, None),
    "xbar_good": ("fragaria_xbar", 0.10, 0.40, (2000, 11000)),
    "xbar_wide_channel": ("fragaria_xbar", 0.10, 0.40, (2000, 13600)),
}


def write_case(name, folder):
    design, slvt, utilization, gaps = CASES[name]
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
    ]

    # Stack the rows above a band that holds the macros
    band = MACRO_HEIGHT + 2000 if gaps else 0
    width = ROW_SITES * SITE_WIDTH
    height = band + ROWS * ROW_HEIGHT
    lines.append(f"DIEAREA ( 0 0 ) ( {width} {height} ) ;")
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {band + row * ROW_HEIGHT} {orient} DO {ROW_SITES} BY 1 "
                     f"STEP {SITE_WIDTH} 0 ;")

    # Fill the rows with inverters to the utilization, every so often an SLVT one
    count = round(utilization * ROWS * ROW_SITES * SITE_WIDTH / INVERTER_WIDTH)
    per_row = ROW_SITES * SITE_WIDTH // INVERTER_WIDTH
    components = []
    slvt_count = round(slvt * count)
    for index in range(count):
        vt = "SL" if index < slvt_count else "R"
        row, slot = divmod(index, per_row)
        orient = "N" if row % 2 == 0 else "FS"
        components.append(f"- cell_{index} INVx1_ASAP7_75t_{vt} + PLACED ( {slot * INVERTER_WIDTH} "
                          f"{band + row * ROW_HEIGHT} ) {orient} ;")
    if gaps:
        x = 1000
        for index, gap in enumerate((0,) + gaps):
            x += gap
            components.append(f"- u_xpoint_{index} fakeregfile_128x64 + FIXED ( {x} 1000 ) N ;")
            x += MACRO_WIDTH
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + component for component in components]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path = Path(folder) / f"layout_{name}.def"
    path.write_text("\n".join(lines))
    print(f"layout_cases: {path}, {count} cells, {slvt_count} SLVT")


def main():
    parser = argparse.ArgumentParser(description="Write small DEFs for the layout figures")
    parser.add_argument("folder")
    parser.add_argument("cases", nargs="*", help=f"among {', '.join(sorted(CASES))}; all by default")
    options = parser.parse_args()
    unknown = [name for name in options.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {', '.join(unknown)}")
    Path(options.folder).mkdir(parents=True, exist_ok=True)
    for name in options.cases or sorted(CASES):
        write_case(name, options.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
