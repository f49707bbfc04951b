#!/usr/bin/env python3
"""Writes the copies of stage_buf and stage_align for stray_window.sby."""

import argparse
import importlib.util
import pathlib
import shutil

root = pathlib.Path(__file__).resolve().parents[3]
here = pathlib.Path(__file__).resolve().parent

spec = importlib.util.spec_from_file_location("hc_ready_prepare", here.parent / "hc_ready/prepare.py")
hc_ready = importlib.util.module_from_spec(spec)
spec.loader.exec_module(hc_ready)
ungate = hc_ready.ungate
replace = hc_ready.replace

# The head descriptor, its hrd_ take and the staging reads become ports. taken_count stays as
# it is, fed by the free take.
PORTS = """  output logic [31:0]             ev_data,
  input  logic                    formal_hrd_take,
  input  logic [7:0]              formal_desc_tag,
  input  logic [5:0]              formal_desc_shift,
  input  logic                    formal_desc_skip,
  input  logic [5:0]              formal_desc_beats,
  output logic                    formal_desc_pop,
  input  logic                    formal_read_bank,
  input  logic                    formal_write_bank,
  output logic                    formal_push,
  output logic [5:0]              formal_align
);"""

ALIGN_PORTS = """  output logic         stray,
  output logic [5:0]   formal_align
);"""

ALIGN_END = """
  assign formal_align = {in_valid, spare_valid, in_load, in_expect_first, in_match, rot_load};

endmodule"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    buffer = ungate((root / "rtl/stage_buf.sv").read_text())
    buffer = replace(buffer, "  output logic [31:0]             ev_data\n);", PORTS)
    for field in ("tag", "shift", "skip", "beats"):
        buffer = replace(buffer, "(desc_head.%s)," % field, "(formal_desc_%s)," % field)
    buffer = replace(buffer, "  assign hrd_take = hrd_valid && hrd_ready;", "  assign hrd_take = formal_hrd_take;")
    buffer = replace(buffer, "        rd_bank = read_bank[index];", "        rd_bank = formal_read_bank;")
    buffer = replace(buffer, "align_ctx, align_place[0], align_block",
                     "align_ctx, formal_write_bank, align_block")
    buffer = replace(buffer, "    .stray       (align_stray)\n",
                     "    .stray       (align_stray),\n    .formal_align (formal_align)\n")
    buffer = replace(buffer, "\nendmodule", "\n  assign formal_desc_pop = desc_pop;\n"
                     "  assign formal_push = skid_push;\n\nendmodule")
    (out / "stage_buf.sv").write_text(buffer)

    align = ungate((root / "rtl/stage_align.sv").read_text())
    align = replace(align, "  output logic         stray\n);", ALIGN_PORTS)
    align = replace(align, "\nendmodule", ALIGN_END)
    (out / "stage_align.sv").write_text(align)

    (out / "sram_64x256.sv").write_text(hc_ready.STUB)
    shutil.copy(root / "rtl/sundress_pkg.sv", out / "sundress_pkg.sv")
    shutil.copy(here / "stray_window.sv", out / "stray_window.sv")


if __name__ == "__main__":
    main()
