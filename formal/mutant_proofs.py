#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py  --  equivalence proofs of surviving mutants
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

RTL = "rtl"
PACKAGE = os.path.join(RTL, "skd_pkg.sv")

# ---------------------------------------------------------------- proofs
# Each proof builds a miter of the module as written (u_gold) and the module
# with the mutation applied (u_mutant), with free inputs and both copies
# starting from zeros. Every output must match. The register correspondence
# (every register equal, except those in "loose") is asserted as well, so
# that k-induction closes. The "invariant" lines state what the loose
# registers must still agree on, and facts of the reachable states that the
# induction needs. A broken variant replaces the mutation with one that
# changes the function, and the same proof must then fail. A unit with clock
# gates of its own has them replaced by clock enables ("enables") in both
# copies.
#
# A gate proof covers a clock gate held open. Its gold copy loads every
# register only in cycles in which the gate's enable, formed as at the top
# level, is high, and its mutant copy is the unit as written, clocked in
# every cycle. Its broken variant drops one term of the enable.
#
# A rule proof holds one unit to a rule on its outputs, given the same rule
# on its inputs, and needs no mutant. Its broken variant changes the unit so
# that the rule no longer holds.
#
# Where a mutant is hidden only by the clocking or by another unit, both
# copies sit behind the unit's clock gate as at the top level ("unit_gate"),
# and an output that the top level ORs with another unit's signal is
# compared through the same OR ("masked"). A rule proof can cover several
# units, each behind its own gate ("gated_parts").

# Facts of the level decoder in idle with its read half empty, which both
# level decoder proofs need.
LEVEL_IDLE = """\
    if (u_gold.page_state == 3'd0 && !u_gold.half_full[u_gold.read_half]) begin
      assert (!u_gold.pending_valid && !u_gold.returned_valid);
      assert (!u_gold.head_valid[0] && !u_gold.head_valid[1]);
      assert (u_gold.g_parse[0].state == 0 && u_gold.g_parse[0].ptr == 0);
      assert (u_gold.g_parse[0].pieces == 0 && u_gold.g_parse[0].inflight == 0);
      assert (u_gold.g_parse[0].line_count == 0 && u_gold.g_parse[0].fetch_line == 0);
      assert (!u_gold.g_parse[0].crossed && u_gold.g_parse[0].produced == 0);
      assert (!u_gold.g_parse[0].header_error && !u_gold.g_parse[0].overrun_error);
      assert (u_gold.g_parse[1].state == 0 && u_gold.g_parse[1].ptr == 0);
      assert (u_gold.g_parse[1].pieces == 0 && u_gold.g_parse[1].inflight == 0);
      assert (u_gold.g_parse[1].line_count == 0 && u_gold.g_parse[1].fetch_line == 0);
      assert (!u_gold.g_parse[1].crossed && u_gold.g_parse[1].produced == 0);
      assert (!u_gold.g_parse[1].header_error && !u_gold.g_parse[1].overrun_error);
    end
"""

# The segment finder and the row mapper share the mapper clock gate, so
# their gate proof runs on the pair, connected as at the top level.
MAPPER_PAIR = """\
module skd_mapper_pair{suffix}
  import skd_pkg::*;
(
  input  logic                   clk,{gate_port}
  input  logic                   port_reset,
  input  logic                   logic_reset,
  input  logic [255:0]           s_sel_tdata,
  input  logic                   s_sel_tvalid,
  output logic                   s_sel_tready,
  input  logic                   s_sel_tlast,
  output logic                   sel_buf0_ce,
  output logic                   sel_buf0_we,
  output logic [5:0]             sel_buf0_addr,
  output logic [255:0]           sel_buf0_wd,
  input  logic [255:0]           sel_buf0_rd,
  output logic                   sel_buf1_ce,
  output logic                   sel_buf1_we,
  output logic [5:0]             sel_buf1_addr,
  output logic [255:0]           sel_buf1_wd,
  input  logic [255:0]           sel_buf1_rd,
  input  logic                   chunk_valid,
  output logic                   chunk_ready,
  input  logic                   chunk_uniform,
  input  logic [15:0]            chunk_count,
  input  logic [7:0]             chunk_row_start,
  input  logic [7:0]             chunk_defined,
  input  logic [14:0]            chunk_row_base,
  input  logic [15:0]            chunk_def_base,
  input  logic                   chunk_last,
  input  logic                   chunk_error,
  input  logic                   run_valid,
  output logic                   run_ready,
  input  logic [COUNT_BITS-1:0]  run_count,
  input  logic                   run_end,
  input  logic                   run_error,
  output logic                   op_valid,
  input  logic                   op_ready,
  output logic                   op_take,
  output logic [COUNT_BITS-1:0]  op_values,
  output logic [LANE_BITS-1:0]   op_slots,
  output logic [LANES-1:0]       op_null,
  output logic                   op_run_end,
  output logic                   op_last,
  output logic                   op_error,
  output logic                   op_first,
  input  logic                   first_taken,
  output logic [ERROR_BITS-1:0]  segment_error_event,
  output logic [ERROR_BITS-1:0]  mapper_error_event,
  output logic                   segment_busy,
  output logic                   mapper_busy,
  output logic                   mapper_idle,
  output logic                   segment_clock_enable,
  output logic                   mapper_clock_enable
);

  logic        seg_valid;
  logic        seg_ready;
  logic        seg_selected;
  logic [15:0] seg_count;
  logic        seg_uniform;
  logic [7:0]  seg_defined;
  logic [15:0] seg_def_count;
  logic        seg_last;
  logic        seg_error;
  logic        seg_first;
  logic        first_issued;

  skd_segment_finder{suffix} u_segment_finder (
    .clk(clk),{gate_connection}
    .port_reset(port_reset), .logic_reset(logic_reset),
    .s_sel_tdata(s_sel_tdata), .s_sel_tvalid(s_sel_tvalid), .s_sel_tready(s_sel_tready), .s_sel_tlast(s_sel_tlast),
    .sel_buf0_ce(sel_buf0_ce), .sel_buf0_we(sel_buf0_we), .sel_buf0_addr(sel_buf0_addr),
    .sel_buf0_wd(sel_buf0_wd), .sel_buf0_rd(sel_buf0_rd),
    .sel_buf1_ce(sel_buf1_ce), .sel_buf1_we(sel_buf1_we), .sel_buf1_addr(sel_buf1_addr),
    .sel_buf1_wd(sel_buf1_wd), .sel_buf1_rd(sel_buf1_rd),
    .chunk_valid(chunk_valid), .chunk_ready(chunk_ready), .chunk_uniform(chunk_uniform),
    .chunk_count(chunk_count), .chunk_row_start(chunk_row_start), .chunk_defined(chunk_defined),
    .chunk_row_base(chunk_row_base), .chunk_def_base(chunk_def_base), .chunk_last(chunk_last),
    .chunk_error(chunk_error),
    .seg_valid(seg_valid), .seg_ready(seg_ready), .seg_selected(seg_selected), .seg_count(seg_count),
    .seg_uniform(seg_uniform), .seg_defined(seg_defined), .seg_def_count(seg_def_count),
    .seg_last(seg_last), .seg_error(seg_error), .seg_first(seg_first), .first_issued(first_issued),
    .error_event(segment_error_event), .busy(segment_busy), .idle(),
    .clock_enable(segment_clock_enable)
  );

  skd_row_mapper{suffix} u_row_mapper (
    .clk(clk),{gate_connection}
    .port_reset(port_reset), .logic_reset(logic_reset),
    .seg_valid(seg_valid), .seg_ready(seg_ready), .seg_selected(seg_selected), .seg_count(seg_count),
    .seg_uniform(seg_uniform), .seg_defined(seg_defined), .seg_def_count(seg_def_count),
    .seg_last(seg_last), .seg_error(seg_error), .seg_first(seg_first),
    .run_valid(run_valid), .run_ready(run_ready), .run_count(run_count), .run_end(run_end),
    .run_error(run_error),
    .op_valid(op_valid), .op_ready(op_ready), .op_take(op_take), .op_values(op_values),
    .op_slots(op_slots), .op_null(op_null), .op_run_end(op_run_end), .op_last(op_last),
    .op_error(op_error), .op_first(op_first), .first_taken(first_taken), .first_issued(first_issued),
    .error_event(mapper_error_event), .busy(mapper_busy), .idle(mapper_idle),
    .clock_enable(mapper_clock_enable)
  );

endmodule
"""

# The packer's own clock gates are replaced by clock enables in both copies,
# because an integrated clock gate loads its registers at an edge only when
# the enable was high in the cycle before that edge.
CLOCK_GATE_STUB = """\
module skd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
"""

PACKER_ENABLES = [
    ("always_ff @(posedge entry_clk) begin",
     "always_ff @(posedge clk) if (slot_valid & write_select[entry]) begin"),
    ("always_ff @(posedge held_clk) begin",
     "always_ff @(posedge clk) if (compaction_active) begin"),
]

# The packer's page_open follows the head's last flag, and with no entry at
# the head that is the unpack array's slot_last, which the decode pipeline
# keeps loading between slots. Both sides of that interface keep the same
# record of the slots: the last flag of the latest slot, whether a later
# cycle without a slot showed another flag ("strayed"), and the slots that
# the packer has not yet credited. Both proofs start from a reset, because
# the credit count and the queue pointers have no meaning before one, and
# the logic reset follows the port reset a cycle later, as the reset
# synchronizer gives it.
SLOT_RECORD = """\
  logic       started;
  logic       port_reset_held;
  logic       reset_applied;
  logic       seen;
  logic       last_seen;
  logic       strayed;
  logic [3:0] outstanding;

  assign reset_applied = logic_reset | port_reset_held | ~started;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    port_reset_held <= port_reset;
    if (reset_applied) begin
      seen        <= 1'b0;
      last_seen   <= 1'b0;
      strayed     <= 1'b0;
      outstanding <= 4'd0;
    end
    else begin
      if ({valid}) begin
        seen      <= 1'b1;
        last_seen <= {last};
        strayed   <= 1'b0;
      end
      else if (seen && {last} != last_seen) begin
        strayed <= 1'b1;
      end
      outstanding <= outstanding + 4'({valid}) - 4'({credit});
    end
  end
"""

# The output and skid registers load only on their gates' enables here, so
# that a stalled beat is held as in the design.
PACKER_GATED_ENABLES = PACKER_ENABLES + [
    ("always_ff @(posedge out_clk) begin",
     "always_ff @(posedge clk) if (out_load) begin"),
    ("always_ff @(posedge skid_clk) begin",
     "always_ff @(posedge clk) if (compaction_active & ~skid_valid) begin"),
]

# The packer's gate opens on its registered clock_enable or an arriving
# slot. Without the gate the mutant would load the unreset slot_last in the
# cycles after a reset. STATUS.BUSY ORs the packer's busy with the skip
# engine's, which stands here as decode_busy.
PACKER_OPEN = """\
  logic gate_held;
  logic slot_arrives;
  logic quiet_busy;

""" + SLOT_RECORD.format(valid="slot_arrives", last="slot_last", credit="gold_slot_credit") + """
  assign slot_arrives = slot_valid & (outstanding < 4'd8);
  assign quiet_busy   = decode_busy | seen & (strayed | ~slot_arrives & (slot_last != last_seen));

  always_ff @(posedge clk) begin
    if (port_reset || reset_applied)
      gate_held <= 1'b0;
    else
      gate_held <= gold_clock_enable;
  end
"""

PACKER_OPEN_TEXT = """\
    else if (take) begin
      page_open <= ~head_last;
    end
"""

# The skip engine, funnel shifter and unpack array, connected and gated as
# at the top level.
DECODE_CHAIN = """\
module skd_decode_chain{suffix}
  import skd_pkg::*;
(
  input  logic                        clk,
  input  logic                        port_reset,
  input  logic                        logic_reset,
  input  logic                        dec_ready,
  input  logic                        dec_done,
  input  logic                        dec_error,
  input  logic [5:0]                  dec_width,
  input  logic [12:0]                 dec_committed,
  output logic                        page_free,
  output logic                        desc_rd_req,
  output logic [7:0]                  desc_rd_addr,
  input  logic [RUN_WORD_BITS-1:0]    desc_rd_data,
  output logic                        line_rd_req,
  output logic [7:0]                  line_rd_addr,
  input  logic [VALUE_LINE_BITS-1:0]  line_rd_data,
  output logic                        run_valid,
  input  logic                        run_ready,
  output logic [COUNT_BITS-1:0]       run_count,
  output logic                        run_end,
  output logic                        run_error,
  input  logic                        op_valid,
  output logic                        op_ready,
  input  logic                        op_take,
  input  logic [COUNT_BITS-1:0]       op_values,
  input  logic [LANE_BITS-1:0]        op_slots,
  input  logic [LANES-1:0]            op_null,
  input  logic                        op_run_end,
  input  logic                        op_last,
  input  logic                        op_error,
  input  logic                        op_first,
  input  logic                        slot_credit,
  output logic                        slot_valid,
  output logic [LANE_BITS-1:0]        slot_count,
  output logic [VALUE_BITS*LANES-1:0] slot_data,
  output logic [LANES-1:0]            slot_null,
  output logic                        slot_last,
  output logic                        slot_error,
  output logic                        skip_busy
);

  logic                        skip_clock_enable;
  logic                        funnel_clock_enable;
  logic                        unpack_clock_enable;
  logic                        take_valid;
  logic                        take_read;
  logic                        take_emit;
  logic [8:0]                  take_offset;
  logic [5:0]                  take_width;
  logic [LANE_BITS-1:0]        take_count;
  logic [LANES-1:0]            take_null;
  logic                        take_rle;
  logic                        take_last;
  logic                        take_error;
  logic                        aligned_valid;
  logic [VALUE_BITS*LANES-1:0] aligned_data;
  logic [5:0]                  aligned_width;
  logic [LANE_BITS-1:0]        aligned_count;
  logic [LANES-1:0]            aligned_null;
  logic                        aligned_rle;
  logic                        aligned_last;
  logic                        aligned_error;

  skd_skip_engine_gated{suffix} u_skip_engine (
    .clk(clk), .gate_open(skip_clock_enable | logic_reset),
    .port_reset(port_reset), .logic_reset(logic_reset),
    .dec_ready(dec_ready), .dec_done(dec_done), .dec_error(dec_error), .dec_width(dec_width),
    .dec_committed(dec_committed), .page_free(page_free),
    .desc_rd_req(desc_rd_req), .desc_rd_addr(desc_rd_addr), .desc_rd_data(desc_rd_data),
    .line_rd_req(line_rd_req), .line_rd_addr(line_rd_addr),
    .run_valid(run_valid), .run_ready(run_ready), .run_count(run_count), .run_end(run_end),
    .run_error(run_error),
    .op_valid(op_valid), .op_ready(op_ready), .op_take(op_take), .op_values(op_values),
    .op_slots(op_slots), .op_null(op_null), .op_run_end(op_run_end), .op_last(op_last),
    .op_error(op_error), .op_first(op_first), .first_taken(), .slot_credit(slot_credit),
    .take_valid(take_valid), .take_read(take_read), .take_emit(take_emit), .take_offset(take_offset),
    .take_width(take_width), .take_count(take_count), .take_null(take_null), .take_rle(take_rle),
    .take_last(take_last), .take_error(take_error),
    .idle(), .busy(skip_busy), .clock_enable(skip_clock_enable)
  );

  skd_funnel_shifter_gated u_funnel_shifter (
    .clk(clk), .gate_open(funnel_clock_enable | unpack_clock_enable | logic_reset),
    .port_reset(port_reset), .logic_reset(logic_reset),
    .take_valid(take_valid), .take_read(take_read), .take_emit(take_emit), .take_offset(take_offset),
    .take_width(take_width), .take_count(take_count), .take_null(take_null), .take_rle(take_rle),
    .take_last(take_last), .take_error(take_error), .line_data(line_rd_data),
    .aligned_valid(aligned_valid), .aligned_data(aligned_data), .aligned_width(aligned_width),
    .aligned_count(aligned_count), .aligned_null(aligned_null), .aligned_rle(aligned_rle),
    .aligned_last(aligned_last), .aligned_error(aligned_error),
    .clock_enable(funnel_clock_enable)
  );

  skd_unpack_array_gated u_unpack_array (
    .clk(clk), .gate_open(funnel_clock_enable | unpack_clock_enable | logic_reset),
    .port_reset(port_reset), .logic_reset(logic_reset),
    .aligned_valid(aligned_valid), .aligned_data(aligned_data), .aligned_width(aligned_width),
    .aligned_count(aligned_count), .aligned_null(aligned_null), .aligned_rle(aligned_rle),
    .aligned_last(aligned_last), .aligned_error(aligned_error),
    .slot_valid(slot_valid), .slot_count(slot_count), .slot_data(slot_data), .slot_null(slot_null),
    .slot_last(slot_last), .slot_error(slot_error),
    .clock_enable(unpack_clock_enable)
  );

endmodule
"""

# The last flag at each stage from the operation stage (bit 0) to the slot
# (bit 7), and the stages that hold an emitted take.
DECODE_CHAIN_RECORD = """\
  logic       dec_hold;
  logic       dec_ready_held;
  logic       credit_given;
  logic [7:0] stage_last;
  logic [7:0] stage_valid;
  logic [7:0] upstream;
  logic       carried;
  logic       carried_last;
  logic       settled;

""" + SLOT_RECORD.format(valid="gold_slot_valid", last="gold_slot_last", credit="credit_given") + """
  assign dec_ready_held = dec_ready | dec_hold;
  assign credit_given   = slot_credit & (outstanding != 4'd0 | gold_slot_valid);

  always_ff @(posedge clk) begin
    dec_hold <= dec_ready_held & ~gold_page_free & ~reset_applied;
  end

  assign stage_last  = {gold_slot_last, u_gold.u_unpack_array.lane_last, u_gold.u_funnel_shifter.aligned_last,
                        u_gold.u_funnel_shifter.stage1_last, u_gold.u_skip_engine.pipe_last,
                        u_gold.u_skip_engine.s0_last};
  assign stage_valid = {gold_slot_valid, u_gold.u_unpack_array.lane_valid, u_gold.u_funnel_shifter.aligned_valid,
                        u_gold.u_funnel_shifter.stage1_valid,
                        u_gold.u_skip_engine.pipe_valid & u_gold.u_skip_engine.pipe_emit, 1'b0};

  // Every stage behind the newest take carries that take's flag, or the
  // latest slot's flag when no take is on its way.
  always_comb begin
    carried      = 1'b0;
    carried_last = last_seen;
    for (int i = 7; i >= 1; i--) begin
      if (stage_valid[i]) begin
        carried      = 1'b1;
        carried_last = stage_last[i];
      end
    end
    upstream[0] = 1'b1;
    for (int i = 1; i < 8; i++)
      upstream[i] = upstream[i-1] & ~stage_valid[i];
  end

  assign settled = !seen && !carried || (stage_last & upstream) == (upstream & {8{carried_last}});
"""

PROOFS = [
    {
        "name": "change_queue_tail",
        "mutant": "rtl/skd_segment_finder.sv:550, bit 0 of a constant inverted",
        "module": "skd_segment_finder",
        "old": "        end else if (i < CHANGE_DEPTH - 1) begin\n"
               "          change_row[i]  <= change_row[i + 1];\n"
               "          change_keep[i] <= change_keep[i + 1];\n"
               "        end\n",
        "new": "        end else if (i < CHANGE_DEPTH - 1) begin\n"
               "          change_row[i]  <= change_row[i + 1];\n"
               "          change_keep[i] <= change_keep[i + 1];\n"
               "        end else begin\n"
               "          change_row[i]  <= change_in_row;\n"
               "          change_keep[i] <= edge_push;\n"
               "        end\n",
        "broken": "        end else if (i < CHANGE_DEPTH - 2) begin\n"
                  "          change_row[i]  <= change_row[i + 1];\n"
                  "          change_keep[i] <= change_keep[i + 1];\n"
                  "        end else begin\n"
                  "          change_row[i]  <= change_in_row;\n"
                  "          change_keep[i] <= edge_push;\n"
                  "        end\n",
        "loose": ["change_row", "change_keep"],
        "invariant": """\
    assert (u_gold.change_count <= 3'd4);
    for (int i = 0; i < 4; i++)
      if (i < u_gold.change_count) begin
        assert (u_gold.change_row[i] == u_mutant.change_row[i]);
        assert (u_gold.change_keep[i] == u_mutant.change_keep[i]);
      end
""",
    },
    {
        "name": "level_stop_sides",
        "mutant": "rtl/skd_level_decoder.sv:968, 'page_state == PAGE_IDLE' inverted",
        "module": "skd_level_decoder",
        "old": "page_state == PAGE_WAIT || page_state == PAGE_IDLE && !half_full[read_half];",
        "new": "page_state == PAGE_WAIT || page_state != PAGE_IDLE && !half_full[read_half];",
        "broken": "page_state == PAGE_WAIT || page_state == PAGE_HEADER;",
        "loose": ["g_parse[0].settled", "g_parse[0].count_bad", "g_parse[1].settled", "g_parse[1].count_bad",
                  "side_done", "side_count_bad"],
        "invariant": """\
    assert (u_gold.page_state <= 3'd5);
    if (u_gold.page_state != 3'd0 && u_gold.page_state != 3'd5)
      assert (u_gold.half_full[u_gold.read_half]);
    if (u_gold.page_state != 3'd0 && u_gold.page_state != 3'd1) begin
      assert (u_gold.g_parse[0].settled == u_mutant.g_parse[0].settled);
      assert (u_gold.g_parse[0].count_bad == u_mutant.g_parse[0].count_bad);
      assert (u_gold.g_parse[1].settled == u_mutant.g_parse[1].settled);
      assert (u_gold.g_parse[1].count_bad == u_mutant.g_parse[1].count_bad);
    end
""" + LEVEL_IDLE,
    },
    {
        "name": "level_head_shift",
        "mutant": "rtl/skd_level_decoder.sv:749, run_size[3] stuck at 0 in the head shift",
        "module": "skd_level_decoder",
        "old": "head_bits[side] <= head_bits[side] >> run_size[3:0];",
        "new": "head_bits[side] <= head_bits[side] >> {1'b0, run_size[2:0]};",
        "broken": "head_bits[side] <= head_bits[side] >> {run_size[3], 1'b0, run_size[1:0]};",
        "loose": ["head_bits"],
        # A bit-packed piece holds 8 levels, so a bit-packed head never
        # shifts by more than 8, and a shift by 8 empties it.
        "invariant": """\
    for (int s = 0; s < 2; s++) begin
      if (u_gold.head_valid[s])
        assert (u_gold.head_bits[s] == u_mutant.head_bits[s]);
      if (u_gold.head_valid[s] && !u_gold.head_uniform[s])
        assert (u_gold.head_count[s] <= 16'd8);
      if (u_gold.head_fixed[s])
        assert (!u_gold.head_valid[s]);
    end
    assert (u_gold.g_parse[0].pieces <= 2'd2);
    assert (u_gold.g_parse[1].pieces <= 2'd2);
    for (int k = 0; k < 2; k++) begin
      if (k < u_gold.g_parse[0].pieces && !u_gold.g_parse[0].piece_uniform[k])
        assert (u_gold.g_parse[0].piece_count[k] == 16'd8);
      if (k < u_gold.g_parse[1].pieces && !u_gold.g_parse[1].piece_uniform[k])
        assert (u_gold.g_parse[1].piece_count[k] == 16'd8);
    end
    assert (u_gold.g_parse[0].state <= 3'd4);
    assert (u_gold.g_parse[1].state <= 3'd4);
    if (u_gold.page_state == 3'd0 || u_gold.page_state == 3'd1) begin
      assert (u_gold.g_parse[0].state == 3'd0 && u_gold.g_parse[0].pieces == 2'd0 && !u_gold.head_valid[0]);
      assert (u_gold.g_parse[1].state == 3'd0 && u_gold.g_parse[1].pieces == 2'd0 && !u_gold.head_valid[1]);
    end
    if (u_gold.head_fixed[0])
      assert (u_gold.width[0] == 3'd0 && u_gold.g_parse[0].pieces == 2'd0 &&
              u_gold.g_parse[0].state != 3'd2 && u_gold.g_parse[0].state != 3'd3);
    if (u_gold.head_fixed[1])
      assert (u_gold.width[1] == 3'd0 && u_gold.g_parse[1].pieces == 2'd0 &&
              u_gold.g_parse[1].state != 3'd2 && u_gold.g_parse[1].state != 3'd3);
""",
    },
    {
        "name": "level_half_beats",
        "mutant": "rtl/skd_level_decoder.sv:129, beat_last stuck at 1 for half_beats",
        "module": "skd_level_decoder",
        "old": "          write_over  <= write_over || write_beats == 8'(PAGE_BEATS - 1);\n",
        "new": "          write_over  <= write_over || write_beats == 8'(PAGE_BEATS - 1);\n"
               "          half_beats[write_half] <= write_beats + 8'd1;\n",
        "broken": "          write_over  <= write_over || write_beats == 8'(PAGE_BEATS - 1);\n"
                  "          half_beats[!write_half] <= write_beats + 8'd1;\n",
        "loose": ["half_beats", "page_bytes"],
        # A half's beat count is read only once the half is full, and the
        # last beat writes it in the same edge that sets the full flag.
        "invariant": """\
    assert (u_gold.page_state <= 3'd5);
    if (u_gold.page_state != 3'd0 && u_gold.page_state != 3'd5)
      assert (u_gold.half_full[u_gold.read_half]);
    for (int h = 0; h < 2; h++)
      if (u_gold.half_full[h])
        assert (u_gold.half_beats[h] == u_mutant.half_beats[h]);
    if (u_gold.page_state != 3'd0)
      assert (u_gold.page_bytes == u_mutant.page_bytes);
""",
    },
    {
        "name": "mapper_gate_open",
        "mutant": "rtl/skd_segment_finder.sv:1327, u_segment_finder.clock_enable stuck at 1",
        "module": "skd_mapper_pair",
        "parts": ["skd_segment_finder", "skd_row_mapper"],
        "wrapper": MAPPER_PAIR,
        "kind": "gate",
        # The skip engine's pulse comes only for a marked operation that it
        # has taken from the mapper, once.
        "extra": """\
  logic port_open;
  logic engine_mark;

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset)
      port_open <= 1'b0;
    else
      port_open <= s_sel_tvalid | gold_segment_busy;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      engine_mark <= 1'b0;
    else if (gold_op_valid && op_ready && gold_op_first)
      engine_mark <= 1'b1;
    else if (first_taken)
      engine_mark <= 1'b0;
  end
""",
        "drive": {"s_sel_tvalid": "s_sel_tvalid & port_open", "first_taken": "first_taken & engine_mark"},
        "gate": "gold_segment_clock_enable | gold_mapper_clock_enable | port_open | logic_reset",
        "broken": "gold_mapper_clock_enable | port_open | logic_reset",
        "loose": [],
        # The search registers stand at their page reset values until the
        # page's first line arrives, and a stale prefix needs a live segment.
        "invariant": """\
    assert (u_gold.u_segment_finder.build_state <= 3'd4);
    assert (u_gold.u_segment_finder.change_count <= 3'd4);
    if (!u_gold.u_segment_finder.search_started) begin
      assert (u_gold.u_segment_finder.search_row == 15'd0 && !u_gold.u_segment_finder.search_strict);
      assert (u_gold.u_segment_finder.search_frontier == 15'd0);
      assert (!u_gold.u_segment_finder.window_valid && u_gold.u_segment_finder.change_count == 3'd0);
    end
    if (!u_gold.u_segment_finder.busy)
      assert (u_gold.u_segment_finder.avail_seen == 7'd0 && !u_gold.u_segment_finder.crossing);
    if (u_gold.u_row_mapper.prefix_stale)
      assert (u_gold.u_row_mapper.segment_valid);
    if (u_gold.u_segment_finder.held_edge || u_gold.u_segment_finder.tready_q || u_gold.u_segment_finder.mark_held)
      assert (u_gold.u_segment_finder.beat_held);
    if (u_gold.u_segment_finder.mark_done)
      assert (u_gold.u_segment_finder.mark_held);
    if (u_gold.u_segment_finder.piece_valid && u_gold.u_segment_finder.piece_q_first)
      assert (u_gold.u_segment_finder.piece_q_selected);
    if (u_gold.u_segment_finder.acc_valid && u_gold.u_segment_finder.acc_first)
      assert (u_gold.u_segment_finder.acc_selected);
    if (u_gold.u_segment_finder.seg_valid && u_gold.u_segment_finder.seg_first)
      assert (u_gold.u_segment_finder.seg_selected);
    assert (3'(u_gold.u_segment_finder.mark_out) ==
            3'(u_gold.u_segment_finder.piece_valid && u_gold.u_segment_finder.piece_q_first) +
            3'(u_gold.u_segment_finder.acc_valid && u_gold.u_segment_finder.acc_first) +
            3'(u_gold.u_segment_finder.seg_valid && u_gold.u_segment_finder.seg_first) +
            3'(u_gold.u_row_mapper.segment_valid && u_gold.u_row_mapper.segment_first) +
            3'(u_gold.u_row_mapper.op_valid && u_gold.u_row_mapper.op_first) + 3'(engine_mark) +
            3'(u_gold.u_row_mapper.first_dropped));
""",
    },
    {
        "name": "level_gate_open",
        "mutant": "rtl/skd_clock_gate.sv:12, test_enable stuck at 1 at SE of u_cg_level.u_icg",
        "module": "skd_level_decoder",
        "kind": "gate",
        # The level port opens a cycle after its valid is seen, as at the top
        # level, and the gate takes the enable of the cycle before the edge.
        "extra": """\
  logic port_open;

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset)
      port_open <= 1'b0;
    else
      port_open <= s_lvl_tvalid | gold_busy;
  end
""",
        "drive": {"s_lvl_tvalid": "s_lvl_tvalid & port_open"},
        "gate": "gold_clock_enable | port_open | logic_reset",
        "broken": "gold_clock_enable | logic_reset",
        "loose": ["page_bytes"],
        "invariant": LEVEL_IDLE + """\
    assert (u_gold.page_state <= 3'd5);
    if (u_gold.page_state != 3'd0 && u_gold.page_state != 3'd5)
      assert (u_gold.half_full[u_gold.read_half]);
    if (u_gold.page_state != 3'd0)
      assert (u_gold.page_bytes == u_mutant.page_bytes);
    if (u_gold.page_state == 3'd0)
      assert (u_gold.page_cause == '0);
""",
    },
    # The mutant loads page_open in every open cycle of the packer's gate,
    # so with no entry at the head it follows slot_last between slots. A
    # slot_last other than the latest slot's comes only from an operation
    # that the skip engine loaded after that slot's, and the skip engine
    # stays busy until the page end behind it reaches the packer, so
    # STATUS.BUSY, which ORs both units' busy, does not change. The rule
    # proofs below carry this from its sources. The packer proof also holds
    # the packer to crediting only a slot that it holds, which the decode
    # chain's proof takes as given, while the packer takes from that proof
    # that no slot arrives while eight are uncredited. Each of the two uses
    # the other's rule only from earlier cycles.
    {
        "name": "packer_page_open",
        "mutant": "rtl/skd_output_packer.sv:334, page_open loaded in every clocked cycle",
        "module": "skd_output_packer",
        "wrapper": CLOCK_GATE_STUB,
        "enables": PACKER_GATED_ENABLES,
        "old": PACKER_OPEN_TEXT,
        "new": PACKER_OPEN_TEXT.replace("else if (take) begin", "else begin"),
        "broken": PACKER_OPEN_TEXT.replace("else if (take) begin", "else begin").replace(
            "<= ~head_last;", "<= ~head_last | page_open;"),
        "extra": PACKER_OPEN,
        "unit_gate": "gate_held | slot_arrives | reset_applied",
        "inputs": ["decode_busy"],
        "drive": {"slot_valid": "slot_arrives", "logic_reset": "reset_applied"},
        "masked": {"busy": "quiet_busy"},
        "loose": ["page_open"],
        "invariant": """\
    if (started) begin
      assert (u_gold.queue_fill <= 4'd8 && outstanding == u_gold.queue_fill);
      assert (u_gold.queue_filled == (u_gold.queue_fill != 4'd0));
      assert (u_gold.read_select != 8'd0 && (u_gold.read_select & (u_gold.read_select - 8'd1)) == 8'd0);
      assert (u_gold.write_select == 8'(({u_gold.read_select, u_gold.read_select} << u_gold.queue_fill[2:0]) >> 8));
      if (u_gold.queue_filled)
        assert (u_gold.queue_head_last == |(u_gold.read_select & u_gold.queue_last));
      for (int e = 0; e < 8; e++)
        if (u_gold.queue_filled && u_gold.write_select[(e + 1) % 8])
          assert (u_gold.queue_last[e] == last_seen);
      if (!seen) begin
        assert (!gate_held && !u_gold.queue_filled && u_gold.held_fill == 3'd0);
        assert (!u_gold.out_valid && !u_gold.skid_valid && !u_gold.page_done && u_gold.slots_sent == 4'd0);
        assert (!u_gold.page_open && !u_mutant.page_open);
      end
      else if (!u_gold.queue_filled) begin
        assert (u_gold.page_open == !last_seen);
        if (!strayed)
          assert (u_mutant.page_open == !last_seen);
      end
      if (gold_slot_credit)
        assert (outstanding != 4'd0 || slot_arrives);
    end
""",
    },
    {
        "name": "page_open_reset",
        "mutant": "rule for packer_page_open, the logic reset follows the port reset",
        "module": "skd_reset_sync",
        "kind": "rule",
        "old": "    logic_reset_reg <= ~sync_stage2_reg;\n",
        "broken": "    logic_reset_reg <= ~sync_stage1_reg;\n",
        "extra": """\
  logic port_reset_held;

  always_ff @(posedge clk) begin
    port_reset_held <= gold_port_reset;
  end
""",
        "invariant": """\
    if (port_reset_held)
      assert (gold_logic_reset);
""",
    },
    {
        "name": "page_open_indexer",
        "mutant": "rule for packer_page_open, dec_ready falls only after page_free",
        "module": "skd_value_indexer",
        "kind": "rule",
        "old": "      if (page_free) begin\n",
        "broken": "      if (page_free || desc_rd_req) begin\n",
        "extra": """\
  logic dec_hold;

  always_ff @(posedge clk) begin
    dec_hold <= gold_dec_ready & ~page_free & ~logic_reset;
  end
""",
        "invariant": """\
    if (dec_hold)
      assert (gold_dec_ready);
""",
    },
    # A decoded page holds dec_ready until its page end frees the half, and
    # the flight register covers the page end from there to the slot.
    {
        "name": "page_open_decode",
        "mutant": "rule for packer_page_open, another last flag between slots only while the skip engine is busy",
        "module": "skd_decode_chain",
        "kind": "rule",
        "parts": ["skd_skip_engine", "skd_funnel_shifter", "skd_unpack_array"],
        "gated_parts": True,
        "wrapper": DECODE_CHAIN,
        "mutate": "skd_skip_engine",
        "old": "    pipe_last[0]   <= s0_last;\n",
        "broken": "    pipe_last[0]   <= s0_last & issue_entry;\n",
        "extra": DECODE_CHAIN_RECORD,
        "drive": {"dec_ready": "dec_ready_held", "slot_credit": "credit_given", "logic_reset": "reset_applied"},
        "invariant": """\
    if (started) begin
      assert (u_gold.u_skip_engine.pipe_valid == u_gold.u_skip_engine.flight[2:0]);
      assert ((u_gold.u_skip_engine.pipe_emit & ~u_gold.u_skip_engine.pipe_valid) == 3'd0);
      if (u_gold.u_funnel_shifter.stage1_valid)
        assert (u_gold.u_skip_engine.flight[3]);
      if (u_gold.u_funnel_shifter.aligned_valid)
        assert (u_gold.u_skip_engine.flight[4]);
      if (u_gold.u_unpack_array.lane_valid)
        assert (u_gold.u_skip_engine.flight[5]);
      if (gold_slot_valid)
        assert (u_gold.u_skip_engine.flight[6]);
      if (gold_page_free)
        assert (u_gold.u_skip_engine.s0_last && u_gold.u_skip_engine.pipe_emit[0] && u_gold.u_skip_engine.pipe_last[0]);
      assert (dec_hold || settled);
      if (strayed)
        assert (seen && (dec_hold || carried));
      assert (outstanding <= 4'd8);
      assert (6'(u_gold.u_skip_engine.credit) + 6'(u_gold.u_skip_engine.pipe_emit[0]) + 6'(u_gold.u_skip_engine.pipe_emit[1])
              + 6'(u_gold.u_skip_engine.pipe_emit[2]) + 6'(u_gold.u_funnel_shifter.stage1_valid)
              + 6'(u_gold.u_funnel_shifter.aligned_valid) + 6'(u_gold.u_unpack_array.lane_valid)
              + 6'(gold_slot_valid) + 6'(outstanding) == 6'd8);
      if (gold_slot_valid)
        assert (outstanding < 4'd8);
      if (seen && (strayed || !gold_slot_valid && gold_slot_last != last_seen))
        assert (gold_skip_busy);
    end
""",
    },
]

# ---------------------------------------------------------------- helpers

# A register group gate inside a unit becomes a clock enable on the unit's
# own clock, which is what an integrated clock gate gives: its registers
# load at an edge only when the enable was high in the cycle before it. The
# packer keeps its gates, which its proofs handle themselves.
GROUP_GATE = re.compile(
    r"\n[ \t]*skd_clock_gate (\w+) \(\s*"
    r"\.clk\s*\(clk\),\s*"
    r"\.enable\s*\((?P<enable>[^;]*?)\),\s*"
    r"\.test_enable\s*\(test_enable\),\s*"
    r"\.gated_clk\s*\((?P<clock>\w+)\)\s*\);\n")


def rtl_text(part, path=None):
    text = open(path or os.path.join(RTL, part + ".sv")).read()
    if part.startswith("skd_output_packer"):
        return text
    for gate in list(GROUP_GATE.finditer(text)):
        enable = gate.group("enable")
        clock = gate.group("clock")
        text = text.replace(gate.group(0), "\n", 1)
        text, count = re.subn(r"\balways_ff @\(posedge %s\) " % clock,
                              "always_ff @(posedge clk) if (%s) " % enable, text)
        if count == 0:
            raise SystemExit("%s: gate %s clocks no block" % (part, gate.group(1)))
    if "skd_clock_gate" in text:
        raise SystemExit("%s has a clock gate that the proofs cannot turn into an enable" % part)
    return text


def rtl_copy(part, folder):
    path = os.path.join(folder, part + ".sv")
    with open(path, "w") as handle:
        handle.write(rtl_text(part))
    return path


def parts_of(proof):
    return proof.get("parts", [proof["module"]])


def sources_of(proof, folder):
    if "enables" in proof:
        paths = [os.path.join(folder, "gold.sv")]
    elif proof.get("gated_parts"):
        paths = [os.path.join(folder, part + "_gated.sv") for part in parts_of(proof)]
    else:
        paths = [rtl_copy(part, folder) for part in parts_of(proof)]
    if "wrapper" in proof:
        paths.append(os.path.join(folder, "wrapper.sv"))
    return paths


def yosys_json(module, paths, out):
    script = "read_slang --top %s %s %s; proc; flatten; opt_clean; write_json %s" % (
        module, PACKAGE, " ".join(paths), out)
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return json.load(open(out))["modules"][module]


def ports_of(module):
    ports = []
    for name, port in module["ports"].items():
        ports.append((port["direction"], len(port["bits"]), name))
    return ports


def registers_of(module):
    bits = set()
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "dff" in cell["type"]:
            bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = []
    for name, net in sorted(module["netnames"].items()):
        if name.startswith("$"):
            continue
        if any(bit in bits for bit in net["bits"] if isinstance(bit, int)):
            names.append((name, None))
    for name, memory in sorted(module.get("memories", {}).items()):
        first = memory.get("start_offset", 0)
        names.append((name, (first, first + memory["size"])))
    return names


def write_miter(proof, module, folder, broken):
    name = proof["module"]
    ports = ports_of(module)
    if "unit_gate" in proof:
        ports = [port for port in ports if port[2] != "gate_open"]
    lines = ["module %s_miter" % name, "  import skd_pkg::*;", "("]
    inputs = ["  input  logic [%d:0] %s" % (width - 1, port) for direction, width, port in ports
              if direction == "input"]
    inputs += ["  input  logic %s" % port for port in proof.get("inputs", [])]
    lines.append(",\n".join(inputs))
    lines.append(");")
    lines.append("")
    for direction, width, port in ports:
        if direction == "output":
            lines.append("  logic [%d:0] gold_%s;" % (width - 1, port))
            lines.append("  logic [%d:0] mutant_%s;" % (width - 1, port))

    # copies and gate enable
    drive = proof.get("drive", {})
    if proof.get("kind") == "gate" or "unit_gate" in proof:
        lines.append("  logic gate_open;")
    if "extra" in proof:
        lines.append("")
        lines.append(proof["extra"].rstrip("\n"))
    if proof.get("kind") == "gate":
        lines.append("")
        lines.append("  assign gate_open = %s;" % (proof["broken"] if broken else proof["gate"]))
        copies = (("u_gold", name + "_gated", "gold_"), ("u_mutant", name, "mutant_"))
    elif proof.get("kind") == "rule":
        copies = (("u_gold", name + "_mutant" if broken else name, "gold_"),)
    else:
        if "unit_gate" in proof:
            lines.append("")
            lines.append("  assign gate_open = %s;" % proof["unit_gate"])
        copies = (("u_gold", name, "gold_"), ("u_mutant", name + "_mutant", "mutant_"))
    for instance, module_name, prefix in copies:
        connections = ["    .%s(%s)" % (port, drive.get(port, port) if direction == "input" else prefix + port)
                       for direction, width, port in ports]
        if module_name.endswith("_gated") or "unit_gate" in proof:
            connections.insert(0, "    .gate_open(gate_open)")
        lines.append("")
        lines.append("  %s %s (\n%s\n  );" % (module_name, instance, ",\n".join(connections)))
    lines.append("")
    lines.append("  always_comb begin")
    masked = proof.get("masked", {})
    for direction, width, port in ports:
        if direction == "output" and proof.get("kind") != "rule":
            if port in masked:
                lines.append("    assert ((gold_%s | %s) == (mutant_%s | %s));" % (port, masked[port], port, masked[port]))
            else:
                lines.append("    assert (gold_%s == mutant_%s);" % (port, port))
    lines.append("")
    for register, memory in registers_of(module):
        if proof.get("kind") == "rule" or register in proof["loose"]:
            continue
        if memory is None:
            lines.append("    assert (u_gold.%s == u_mutant.%s);" % (register, register))
        else:
            lines.append("    for (int i = %d; i < %d; i++)" % memory)
            lines.append("      assert (u_gold.%s[i] == u_mutant.%s[i]);" % (register, register))
    lines.append("")
    lines.append(proof["invariant"].rstrip("\n"))
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(folder, "miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def gated_text(name, text):
    header = "module " + name + "\n"
    if text.count(header) != 1:
        raise SystemExit("%s does not have the form that the gated copy needs" % name)
    return with_gate(name, text).replace(header, "module " + name + "_gated\n")


def with_gate(name, text):
    clock = re.search(r"\n(\s*)input\s+logic\s+clk,\n", text)
    clocks = set(re.findall(r"\balways(?:_ff)?\s*@\(posedge (\w+)\)", text))
    if clock is None or clocks != {"clk"} or "always_latch" in text or re.search(r"\balways\s+begin", text):
        raise SystemExit("%s does not have the form that the gated copy needs" % name)
    text = text.replace(clock.group(0), "\n%sinput  logic gate_open,%s" % (clock.group(1), clock.group(0)), 1)
    text, count = re.subn(r"\b(always(?:_ff)?) @\(posedge clk\) ", r"\1 @(posedge clk) if (gate_open) ", text)
    if count != len(re.findall(r"\balways(?:_ff)?\s*@", text)):
        raise SystemExit("%s has a clocked block that the gate does not reach" % name)
    return text


def write_gated(proof, folder):
    texts = [gated_text(part, rtl_text(part)) for part in parts_of(proof)]
    if "wrapper" in proof:
        texts.append(proof["wrapper"].format(suffix="_gated",
                                             gate_port="\n  input  logic                   gate_open,",
                                             gate_connection=" .gate_open(gate_open),"))
    with open(os.path.join(folder, "mutant.sv"), "w") as handle:
        handle.write("\n".join(texts))


def enabled_text(proof, path):
    text = rtl_text(os.path.splitext(os.path.basename(path))[0], path)
    for clocked, enabled in proof.get("enables", []):
        if text.count(clocked) != 1:
            raise SystemExit("%s: '%s' does not occur exactly once in %s" % (proof["name"], clocked, path))
        text = text.replace(clocked, enabled)
    return text


def write_gold(proof, folder):
    path = proof.get("source", os.path.join(RTL, proof["module"] + ".sv"))
    text = enabled_text(proof, path)
    if "unit_gate" in proof:
        text = with_gate(proof["module"], text)
    with open(os.path.join(folder, "gold.sv"), "w") as handle:
        handle.write(text)


def write_gated_parts(proof, folder):
    for part in parts_of(proof):
        text = gated_text(part, rtl_text(part))
        with open(os.path.join(folder, part + "_gated.sv"), "w") as handle:
            handle.write(text)


def write_mutant(proof, folder, broken):
    if proof.get("kind") == "gate":
        write_gated(proof, folder)
        return
    if proof.get("kind") == "rule" and not broken:
        with open(os.path.join(folder, "mutant.sv"), "w") as handle:
            handle.write("// no mutant\n")
        return
    if "mutate" in proof:
        write_mutated_part(proof, folder, broken)
        return
    path = proof.get("mutant_source", os.path.join(RTL, proof["module"] + ".sv"))
    header = proof.get("mutant_module", proof["module"])
    text = enabled_text(proof, path)
    if "old" in proof:
        if text.count(proof["old"]) != 1:
            raise SystemExit("%s: the mutated text does not occur exactly once in %s" % (proof["name"], path))
        text = text.replace(proof["old"], proof["broken"] if broken else proof["new"])
    if "unit_gate" in proof:
        text = with_gate(header, text)
    text, count = re.subn(r"^module %s\b" % header, "module %s_mutant" % proof["module"], text, flags=re.M)
    if count != 1:
        raise SystemExit("%s: module header not found in %s" % (proof["name"], path))
    with open(os.path.join(folder, "mutant.sv"), "w") as handle:
        handle.write(text)


# A rule proof on gated parts changes one part, given by "mutate", and its
# wrapper instantiates that part with the wrapper's own suffix.
def write_mutated_part(proof, folder, broken):
    part = proof["mutate"]
    path = os.path.join(RTL, part + ".sv")
    text = rtl_text(part)
    if text.count(proof["old"]) != 1:
        raise SystemExit("%s: the mutated text does not occur exactly once in %s" % (proof["name"], path))
    text = gated_text(part, text.replace(proof["old"], proof["broken"] if broken else proof["new"]))
    text = text.replace("module %s_gated\n" % part, "module %s_gated_mutant\n" % part)
    wrapper = proof["wrapper"].format(suffix="_mutant", gate_port="", gate_connection="")
    with open(os.path.join(folder, "mutant.sv"), "w") as handle:
        handle.write(text + "\n" + wrapper)


def write_sby(proof, folder, depth):
    name = proof["module"]
    root = os.getcwd()
    sources = [os.path.abspath(path) for path in sources_of(proof, folder)]
    names = " ".join(os.path.basename(path) for path in sources)
    removed = " ".join("a:src=%s*" % os.path.basename(path) for path in sources)
    sby = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang --top {name}_miter skd_pkg.sv {names} mutant.sv miter.sv
prep -top {name}_miter
flatten
chformal -remove a:src=mutant.sv* {removed}
memory_map
opt_clean
setundef -zero
zinit -all

[files]
{root}/{package}
{sources}
{work}/mutant.sv
{work}/miter.sv
""".format(name=name, depth=depth, names=names, removed=removed, root=root, package=PACKAGE, sources="\n".join(sources),
           work=os.path.abspath(folder))
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(sby)


def run_proof(proof, out, broken):
    folder = os.path.join(out, proof["name"] + ("_broken" if broken else ""))
    os.makedirs(folder, exist_ok=True)
    if "wrapper" in proof:
        with open(os.path.join(folder, "wrapper.sv"), "w") as handle:
            handle.write(proof["wrapper"].format(suffix="", gate_port="", gate_connection=""))
    if "enables" in proof:
        write_gold(proof, folder)
    if proof.get("gated_parts"):
        write_gated_parts(proof, folder)
    module = yosys_json(proof["module"], sources_of(proof, folder), os.path.join(folder, "module.json"))
    write_mutant(proof, folder, broken)
    write_miter(proof, module, folder, broken)
    write_sby(proof, folder, proof.get("broken_depth", 2) if broken else proof.get("depth", 2))
    run = subprocess.run(["sby", "-f", "-d", os.path.join(folder, "proof"), os.path.join(folder, "proof.sby")],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(run.stdout)
    verdict = "ERROR"
    for word in ("PASS", "FAIL", "UNKNOWN"):
        if "DONE (%s" % word in run.stdout:
            verdict = word
    print("%-20s %-7s %s" % (proof["name"], verdict, proof["mutant"]), flush=True)
    return verdict


# A broken variant must not pass: a counterexample (FAIL) or an induction
# step that does not close (UNKNOWN) both show that the proof can see it,
# unless the proof asks for a counterexample ("broken_verdicts").
def missed_of(proofs, verdicts, broken):
    missed = []
    for proof, verdict in zip(proofs, verdicts):
        wanted = proof.get("broken_verdicts", ("FAIL", "UNKNOWN")) if broken else ("PASS",)
        if verdict not in wanted:
            missed.append(proof["name"])
    return missed


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent")
    parser.add_argument("--out", default="build/formal", help="work folder (default build/formal)")
    parser.add_argument("--broken", action="store_true", help="prove the broken variants, which must fail")
    parser.add_argument("--only", nargs="*", help="run only these proofs")
    arguments = parser.parse_args()

    chosen = [proof for proof in PROOFS if not arguments.only or proof["name"] in arguments.only]
    verdicts = [run_proof(proof, arguments.out, arguments.broken) for proof in chosen]
    missed = missed_of(chosen, verdicts, arguments.broken)
    print("%d of %d proofs %s as they must" % (len(chosen) - len(missed), len(chosen),
                                               "fail" if arguments.broken else "pass"))
    sys.exit(1 if missed or not chosen else 0)


if __name__ == "__main__":
    main()
