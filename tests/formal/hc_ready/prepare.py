#!/usr/bin/env python3
"""Writes the copies of stage_buf and stage_align for hc_ready.sby."""

import argparse
import pathlib
import re
import shutil

root = pathlib.Path(__file__).resolve().parents[3]
here = pathlib.Path(__file__).resolve().parent

# Each ICG is replaced by a load enable on clk, which is what it does at every edge.
GATE = re.compile(r"\n\s*clock_gate (\w+) \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),"
                  r"\s*\.test_enable\s*\(scan_en\),\s*\.gclk\s*\(([\w\[\]]+)\)\s*\);\n", re.S)


def ungate(text):
    gates = {}

    def remove(found):
        gates[found.group(3)] = found.group(2)
        return "\n"

    text = GATE.sub(remove, text)
    for gated, enable in gates.items():
        old = "always_ff @(posedge %s) begin" % gated
        assert text.count(old) == 1, gated
        text = text.replace(old, "always_ff @(posedge clk) if (%s) begin" % enable)
    return text


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


# The head descriptor's fields, its hrd_ take, the bank of each aligned beat and the bank of
# each read become ports. taken_count stays as it is, fed by the free take.
PORTS = """  output logic [31:0]             ev_data,
  input  logic                    formal_hrd_take,
  input  logic [7:0]              formal_desc_tag,
  input  logic                    formal_desc_skip,
  input  logic [5:0]              formal_desc_beats,
  output logic                    formal_desc_pop,
  input  logic                    formal_read_bank,
  input  logic                    formal_write_bank,
  output logic                    formal_push
);"""

# For the bank order check, the first descriptors of the queue and each aligned beat as ports
ORDER_PORTS = """  output logic [31:0]             ev_data,
  output logic [7:0]              formal_queue_tag [3],
  output logic [5:0]              formal_queue_beats [3],
  output logic                    formal_queue_skip [3],
  output logic [4:0]              formal_taken,
  output logic                    formal_desc_pop,
  output logic                    formal_push,
  output logic                    formal_push_bank,
  output logic                    formal_push_last,
  output logic [CTX_BITS-1:0]     formal_push_ctx
);"""

ORDER_END = """
  for (genvar index = 0; index < 3; index++) begin : g_formal
    assign formal_queue_tag[index] = desc_queue[index].tag;
    assign formal_queue_beats[index] = desc_queue[index].beats;
    assign formal_queue_skip[index] = desc_queue[index].skip;
  end

  assign formal_taken = taken_count;
  assign formal_desc_pop = desc_pop;
  assign formal_push = skid_push;
  assign formal_push_bank = align_place[0];
  assign formal_push_last = align_last;
  assign formal_push_ctx = align_ctx;

endmodule"""

STUB = """module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
  assign rdata = '0;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--broken", action="store_true", help="a staging read blocks the writes of both banks")
    parser.add_argument("--order", action="store_true", help="only the whole stage_buf and its wrapper, for the bank order check")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    buffer = ungate((root / "rtl/stage_buf.sv").read_text())
    if arguments.order:
        buffer = replace(buffer, "  output logic [31:0]             ev_data\n);", ORDER_PORTS)
        buffer = replace(buffer, "\nendmodule", ORDER_END)
        shutil.copy(here / "bank_order.sv", out / "bank_order.sv")
    else:
        buffer = replace(buffer, "  output logic [31:0]             ev_data\n);", PORTS)
        for field, source in (("tag", "desc_head.tag"),
                              ("skip", "desc_head.skip"), ("beats", "desc_head.beats")):
            buffer = re.sub(r"(\.desc_%s\s*)\(%s\)" % (field, re.escape(source)),
                            r"\1(formal_desc_%s)" % field, buffer)
            assert "formal_desc_%s)" % field in buffer, field
        buffer = replace(buffer, "  assign hrd_take = hrd_valid && hrd_ready;", "  assign hrd_take = formal_hrd_take;")
        buffer = replace(buffer, "        rd_bank = read_bank[index];", "        rd_bank = formal_read_bank;")
        buffer = replace(buffer, "align_ctx, align_place[0], align_block",
                         "align_ctx, formal_write_bank, align_block")
        buffer = replace(buffer, "\nendmodule", "\n  assign formal_desc_pop = desc_pop;\n"
                         "  assign formal_push = skid_push;\n\nendmodule")
        shutil.copy(here / "hc_ready.sv", out / "hc_ready.sv")
    if arguments.broken:
        buffer = replace(buffer, "&& !(rd_valid && rd_bank == skid_bank[index]);", "&& !rd_valid;")
    (out / "stage_buf.sv").write_text(buffer)
    if arguments.order:
        return

    (out / "stage_align.sv").write_text(ungate((root / "rtl/stage_align.sv").read_text()))
    (out / "sram_64x256.sv").write_text(STUB)
    shutil.copy(root / "rtl/sundress_pkg.sv", out / "sundress_pkg.sv")


if __name__ == "__main__":
    main()
