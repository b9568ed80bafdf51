#!/usr/bin/env python3
"""Planted faults

Each fault is one change in one file of a patched RTL copy (release 1.3's is
build/eco2/src). 'plant' makes the change in place, for sign-off's [[fault]]
entries, which run on a copy of the project and its build. 'copy' writes the
changed file elsewhere, for the proofs.
"""

import argparse
import pathlib
import sys

READER = "rtl/line_reader.sv"

# name, file, text in the RTL, faulty text, what the change does
FAULTS = [
    ("reader_held0_never_set", READER,
     "          packet_held[half] <= 1'b1;",
     "          packet_held[half] <= 1'(half);",
     "packet_held[0] is never set"),
    ("reader_held_not_cleared", READER,
     "          packet_held[half] <= 1'b0;",
     "          packet_held[half] <= 1'b1;",
     "packet_held is not cleared when its read starts"),
    ("reader_take_any_half", READER,
     "assign take_packet = offered & desc_packet;",
     "assign take_packet = offered;",
     "a take ignores the descriptor type, so lines are taken as packets"),
    ("reader_take_unoffered", READER,
     "assign take_packet = offered & desc_packet;",
     "assign take_packet = desc_packet;",
     "a take ignores full"),
    ("reader_seen_stuck_0", READER,
     "      candidate_seen <= |candidate;",
     "      candidate_seen <= 1'b0;",
     "candidate_seen stuck at 0"),
    ("reader_seen_stuck_1", READER,
     "      candidate_seen <= |candidate;",
     "      candidate_seen <= 1'b1;",
     "candidate_seen stuck at 1"),
    ("reader_older_stuck", READER,
     "        older_half <= pick_half;",
     "        older_half <= 1'b0;",
     "older_half never updated"),
    ("reader_sequence_inverted", READER,
     "(desc_seq[0] + 2'd1 == desc_seq[1]) ? 1'b0 : 1'b1;",
     "(desc_seq[0] + 2'd1 == desc_seq[1]) ? 1'b1 : 1'b0;",
     "the order by sequence, used when both halves arrive together, inverted"),
    ("reader_start_unheld", READER,
     "assign start_packet = packet_held[pick_half] &&",
     "assign start_packet = pick_packet &&",
     "a packet read starts without a held packet"),
    ("reader_take_no_taken", READER,
     "if ((start_line && (pick_half == 1'(half))) || take_packet[half]) begin",
     "if ((start_line && (pick_half == 1'(half)))) begin",
     "a take does not raise taken"),
    ("reader_older_one_candidate", READER,
     "if (&candidate && candidate_seen) begin",
     "if (|candidate && candidate_seen) begin",
     "older_half picks with a single candidate"),
    ("reader_take_twice", READER,
     "assign take_packet = offered & desc_packet;",
     "assign take_packet = full_seen & desc_packet;",
     "a take ignores taken, so a packet is taken again while full is still seen"),
    ("reader_candidate_unheld", READER,
     "assign candidate   = offered | packet_held;",
     "assign candidate   = offered;",
     "a held packet is no candidate"),
    ("reader_older_both_only", READER,
     "      if (|candidate) begin\n        older_half",
     "      if (&candidate) begin\n        older_half",
     "older_half updated only with both candidates"),
    ("reader_held_other_half", READER,
     "end else if (start_packet && (pick_half == 1'(half))) begin\n          packet_held",
     "end else if (start_packet && (pick_half != 1'(half))) begin\n          packet_held",
     "a read clears packet_held of the other half"),
    ("reader_pick_ignores_held", READER,
     "assign pick_packet = packet_held[pick_half] || desc_packet[pick_half];",
     "assign pick_packet = desc_packet[pick_half];",
     "the pick's type ignores packet_held"),
    ("reader_line_offered_only", READER,
     "assign start_line   = (|candidate) &&",
     "assign start_line   = (|offered) &&",
     "a line start tests the offered halves for the candidates"),
    ("reader_seen_reset_1", READER,
     "      candidate_seen <= 1'b0;\n      older_half     <= 1'b0;",
     "      candidate_seen <= 1'b1;\n      older_half     <= 1'b0;",
     "candidate_seen resets to 1"),
    ("reader_older_reset_1", READER,
     "      candidate_seen <= 1'b0;\n      older_half     <= 1'b0;",
     "      candidate_seen <= 1'b0;\n      older_half     <= 1'b1;",
     "older_half resets to 1"),
    ("reader_single_pick_0", READER,
     "      pick_half = candidate[1];",
     "      pick_half = candidate[0];",
     "a single candidate is picked by candidate[0]"),
    ("reader_single_pick_not_0", READER,
     "      pick_half = candidate[1];",
     "      pick_half = !candidate[0];",
     "a single candidate is picked by the inverse of candidate[0]"),
    ("output_valid_unreset", "rtl/bin_output.sv",
     "      bin_valid     <= 1'b0;\n",
     "",
     "bin_valid is not cleared by a core reset"),
    ("ingest_tag_unreset", "rtl/cam_ingest.sv",
     "      out_index  <= '0;\n      out_end    <= 1'b0;\n      out_ok     <= 1'b0;\n      out_tag    <= '0;\n",
     "      out_index  <= '0;\n      out_end    <= 1'b0;\n      out_ok     <= 1'b0;\n",
     "out_tag is not reset (mutant 8 of sign-off's draw)"),
    ("config_address_flip", "rtl/core_config.sv",
     "      end else begin\n        part <= part + 2'd1;\n",
     "      end else begin\n        address[2] <= !address[2];\n        part <= part + 2'd1;\n",
     "address[2] inverted while an entry's first two words arrive (mutant 101 of sign-off's draw)"),
]


def find(name):
    for fault in FAULTS:
        if fault[0] == name:
            return fault
    sys.exit(f"unknown fault {name}")


def changed_text(fault, root):
    name, path, old, new, _ = fault
    source = pathlib.Path(root) / path
    text = source.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"fault {name}: its text occurs {count} times in {source}, not once")
    return source, text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["list", "plant", "copy"])
    parser.add_argument("name", nargs="?")
    parser.add_argument("--root", default="build/eco2/src", help="patched RTL copy")
    parser.add_argument("--out", help="file that 'copy' writes")
    args = parser.parse_args()

    if args.action == "list":
        for name, path, _, _, what in FAULTS:
            print(f"{name:28} {path:22} {what}")
        return
    if not args.name:
        sys.exit("name a fault")
    fault = find(args.name)
    source, text = changed_text(fault, args.root)

    if args.action == "plant":
        source.write_text(text)
        print(f"deliberate test bug {fault[0]} planted in {source}: {fault[4]}")
    else:
        if not args.out:
            sys.exit("copy needs --out")
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
        print(f"fault {fault[0]} written to {args.out}")


if __name__ == "__main__":
    main()
