#!/usr/bin/env python3
# ============================================================================
# packer_proof.py  --  output packer against its release 1.1 version
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mutant_proofs import CLOCK_GATE_STUB, PACKER_GATED_ENABLES, RTL, missed_of, run_proof

REFERENCE = os.path.join("formal", "reference", "skd_output_packer_1_1.sv")

# ---------------------------------------------------------------- release proof
# A miter of the release 1.1 packer (u_gold) and the packer as written
# (u_mutant), which has neither held_close nor the closing beat. Both copies
# load their registers only on their own clock gates' enables and sit behind
# one free unit gate, which the logic reset opens as at the top level. They
# start from zeros with the logic reset applied in the first cycle. Every
# output, and every register that both copies have, must match in every
# cycle, which k-induction proves with the invariants below.
FROM_RESET = """\
  logic started;
  logic reset_applied;

  assign reset_applied = logic_reset | ~started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end
"""

# The page end reaches the packer as an entry with no slots. The page_end
# rule proofs carry that from the mapper to the packer's input. With no
# slots at the page end the total stays at the held slots, at most 7, so the
# release packer never sets held_close.
PAGE_END_INPUT = "slot_last ? '0 : slot_count"

RELEASE_INVARIANT = """\
    assert (!u_gold.held_close);
    assert ((u_gold.read_select & (u_gold.read_select - 8'd1)) == 8'd0);
    if (u_gold.queue_head_last)
      assert (u_gold.queue_head_count == '0);
    for (int slot = 0; slot < 7; slot++)
      if (3'(slot) < u_gold.held_fill) begin
        assert (u_gold.held_data[slot] == u_mutant.held_data[slot]);
        assert (u_gold.held_null[slot] == u_mutant.held_null[slot]);
      end
""" + "".join("""\
    if (u_gold.g_entry[%d].entry_last)
      assert (u_gold.g_entry[%d].entry_count == '0);
""" % (entry, entry) for entry in range(8))

EMIT_WANTED = "  assign emit_wanted = flush_due | full | (head_valid & head_last) | drain_idle;\n"

RELEASE = {
    "name": "packer_release",
    "mutant": "packer without held_close against release 1.1",
    "module": "skd_output_packer_1_1",
    "source": REFERENCE,
    "mutant_source": os.path.join(RTL, "skd_output_packer.sv"),
    "mutant_module": "skd_output_packer",
    "wrapper": CLOCK_GATE_STUB,
    "enables": PACKER_GATED_ENABLES,
    "extra": FROM_RESET,
    "inputs": ["gate_free"],
    "unit_gate": "gate_free | reset_applied",
    "drive": {"logic_reset": "reset_applied", "slot_count": PAGE_END_INPUT},
    # Held slots past held_fill never reach a beat, so they are compared
    # only below it.
    "loose": ["held_close", "held_error", "held_data", "held_null"],
    "invariant": RELEASE_INVARIANT,
    # The broken variant also drops the page end's own beat, so a page
    # whose end finds no held slot never sends its TLAST beat.
    "old": EMIT_WANTED,
    "new": EMIT_WANTED,
    "broken": EMIT_WANTED.replace(" | (head_valid & head_last)", ""),
    "broken_depth": 6,
    "broken_verdicts": ("FAIL",),
}

# Without the page-end rule the closing beat is reachable at the packer's
# own ports: a page end that brings more slots than the beat has room for
# sets held_close. This variant must end in that counterexample. Its slot
# counts stay within LANES, as the packer's own assertion requires.
OPEN_INPUT = dict(RELEASE, name="packer_release_open_input",
                  mutant="packer without held_close against release 1.1, page end with slots allowed",
                  drive={"logic_reset": "reset_applied",
                         "slot_count": "slot_count > LANE_BITS'(LANES) ? LANE_BITS'(LANES) : slot_count"},
                  invariant="")
del OPEN_INPUT["old"], OPEN_INPUT["new"], OPEN_INPUT["broken"]

# ---------------------------------------------------------------- page-end rules
# These four carry the page-end rule from the mapper, which never issues
# the page end with a take, down to the packer's input. Each unit loads the
# count and the last flag together, so its own clock gate does not matter.
PAGE_END_RULES = [
    {
        "name": "page_end_mapper",
        "mutant": "rule for packer_release, the mapper's page end has no take",
        "module": "skd_row_mapper",
        "kind": "rule",
        "old": "      op_take    <= step_take;\n",
        "broken": "      op_take    <= step_take | step_last;\n",
        "invariant": """\
    assert (!(u_gold.op_last && u_gold.op_take));
""",
    },
    {
        "name": "page_end_skip",
        "mutant": "rule for packer_release, the skip engine's page end has no slots",
        "module": "skd_skip_engine",
        "kind": "rule",
        "drive": {"op_take": "op_take & ~op_last"},
        "old": "    pipe_count[0]  <= s0_take ? s0_slots : '0;\n",
        "broken": "    pipe_count[0]  <= s0_take ? s0_slots : LANE_BITS'(s0_last);\n",
        "invariant": """\
    assert (!(u_gold.skid_last && u_gold.skid_take));
    assert (!(u_gold.s0_last && u_gold.s0_take));
    for (int i = 0; i < 3; i++)
      if (u_gold.pipe_last[i])
        assert (u_gold.pipe_count[i] == '0);
    if (gold_take_last)
      assert (gold_take_count == '0);
""",
    },
    {
        "name": "page_end_funnel",
        "mutant": "rule for packer_release, the funnel shifter passes an empty page end",
        "module": "skd_funnel_shifter",
        "kind": "rule",
        "drive": {"take_count": "take_last ? '0 : take_count"},
        "old": "    stage1_count <= take_count;\n",
        "broken": "    stage1_count <= take_count | LANE_BITS'(take_last);\n",
        "invariant": """\
    if (u_gold.stage1_last)
      assert (u_gold.stage1_count == '0);
    if (gold_aligned_last)
      assert (gold_aligned_count == '0);
""",
    },
    {
        "name": "page_end_unpack",
        "mutant": "rule for packer_release, the unpack array passes an empty page end",
        "module": "skd_unpack_array",
        "kind": "rule",
        "drive": {"aligned_count": "aligned_last ? '0 : aligned_count"},
        "old": "    slot_count <= lane_count;\n",
        "broken": "    slot_count <= lane_count | LANE_BITS'(lane_last);\n",
        "invariant": """\
    if (u_gold.lane_last)
      assert (u_gold.lane_count == '0);
    if (gold_slot_last)
      assert (gold_slot_count == '0);
""",
    },
]

PROOFS = [RELEASE] + PAGE_END_RULES
BROKEN = [RELEASE, OPEN_INPUT] + PAGE_END_RULES


def main():
    parser = argparse.ArgumentParser(description="Prove the output packer equal to its release 1.1 version")
    parser.add_argument("--out", default="build/formal", help="work folder (default build/formal)")
    parser.add_argument("--broken", action="store_true", help="prove the broken variants, which must fail")
    arguments = parser.parse_args()

    chosen = BROKEN if arguments.broken else PROOFS
    verdicts = [run_proof(proof, arguments.out, arguments.broken) for proof in chosen]
    missed = missed_of(chosen, verdicts, arguments.broken)
    print("%d of %d proofs %s as they must" % (len(chosen) - len(missed), len(chosen),
                                               "fail" if arguments.broken else "pass"))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
