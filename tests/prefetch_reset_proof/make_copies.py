#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_copies.py  The two copies of xae_state_io that the proof compares
# ----------------------------------------------------------------------------
#
# Usage: make_copies.py RTL_FILE OUT_DIR [--bad]
#
# Writes xae_state_io_design.sv and xae_state_io_mutant.sv. Both model the
# prefetch clock gate as what the wrapper does with test_mode low: the
# registers load when prefetch_load or reset is high. The check at the end
# of the module is left out, since its inputs are free here. The mutant
# sets prefetch_load in reset instead of clearing it. Each edit must match
# exactly once, so that a change to the RTL stops the proof instead of
# proving something else. --bad also loads the mutant's prefetch register
# in every cycle, a change that the outputs show, for the run that must
# fail.

import pathlib
import re
import sys


def edit(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"make_copies: {what} found {text.count(old)} times in the RTL, not once")
    return text.replace(old, new)


def main(argv):
    source, out = pathlib.Path(argv[1]), pathlib.Path(argv[2])
    text = source.read_text()
    gate = re.search(r"\n  xae_clock_gate u_prefetch_gate \(.*?\);\n", text, re.S)
    if not gate:
        sys.exit("make_copies: the prefetch clock gate was not found in the RTL")
    text = text.replace(gate[0], "\n")
    text = edit(text, "always_ff @(posedge prefetch_clk) begin",
                "always_ff @(posedge clk) if (prefetch_load | reset) begin", "the prefetch register")
    checks = text.index("  // Checks.")
    text = text[:checks] + "endmodule\n"
    design = edit(text, "module xae_state_io (", "module xae_state_io_design (", "the module name")
    mutant = edit(text, "module xae_state_io (", "module xae_state_io_mutant (", "the module name")
    mutant = edit(mutant, "      prefetch_load <= 1'b0;", "      prefetch_load <= 1'b1;", "prefetch_load's reset")
    if "--bad" in argv:
        mutant = edit(mutant, "      prefetch_load <= prefetch_read;", "      prefetch_load <= 1'b1;", "prefetch_load's load")
    out.mkdir(parents=True, exist_ok=True)
    (out / "xae_state_io_design.sv").write_text(design)
    (out / "xae_state_io_mutant.sv").write_text(mutant)


if __name__ == "__main__":
    main(sys.argv)
