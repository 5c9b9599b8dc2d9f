#!/usr/bin/env python3
# RTL copies with one register's reset removed, for the four-state reset simulation

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Each case: the file, the text of the reset and the text that replaces it
CASES = {
    "tx-init-seq": (
        "tx_lane.sv",
        "    if (!rst_n) begin\n      init_seq <= 4'd0;\n    end else if (send_init) begin\n",
        "    if (send_init) begin\n",
    ),
    "ring-node-counter": (
        "ring_node.sv",
        "      if (!rst_n) begin\n        count_low[counter] <= 16'h0;\n        count_high[counter] <= 16'h0;\n"
        "        low_full[counter] <= 1'b0;\n      end else if (events[counter]) begin\n",
        "      if (events[counter]) begin\n",
    ),
    "rx-held-desc": (
        "rx_write.sv",
        "        space_words[j] <= 8'(WORDS);\n        held_desc[j] <= 4'd0;\n",
        "        space_words[j] <= 8'(WORDS);\n",
    ),
    "sched-request-open": (
        "out_sched.sv",
        "      lk_req_valid <= 1'b0;\n      lk_req_input <= '0;\n      request_open <= 1'b0;\n",
        "      lk_req_valid <= 1'b0;\n      lk_req_input <= '0;\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Copy rtl/ and remove one register's reset")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("output", help="folder for the copy of rtl/")
    options = parser.parse_args()

    target = Path(options.output)
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, target / source.name)

    # Apply the case, and stop if its text is not found exactly once
    name, old, new = CASES[options.case]
    text = (target / name).read_text()
    if text.count(old) != 1:
        sys.exit(f"reset_drop: the reset of case {options.case} is found {text.count(old)} times in rtl/{name}")
    (target / name).write_text(text.replace(old, new))
    print(f"reset_drop: {options.case}, reset removed in {target / name}")


if __name__ == "__main__":
    main()
