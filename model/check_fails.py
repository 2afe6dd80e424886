#!/usr/bin/env python3
"""Run each model once on a broken rule and require the checker to catch it."""

import concurrent.futures
import os
import pathlib
import subprocess
import sys

SRAM_LINK_ONLY = ("link_next.valid := !isundefined(old.link[slot]);\n"
                  "    if link_next.valid then link_next.slot := old.link[slot]; endif;")

# The link forward of the RTL before the last insert won: every live match ORed
OR_LINKS = ("  if o.wb_fresh then\n    if o.wb[o.wb_count - 1].link_valid then\n",
            "  if false then\n    if o.wb[o.wb_count - 1].link_valid then\n", 1)
# Three write buffer places and the streams mode only, the smallest setting
# with two live buffered links to one address
THREE_PLACES = [("  WB_PLACES: 2;\n", "  WB_PLACES: 3;\n", 1),
                ("  STREAM_LOOKUPS: 6;\n", "  STREAM_LOOKUPS: 5;\n", 1),
                ("    st.mode := mode;\n", "    st.mode := STREAMS;\n", 1)]

# Four egress places and the streams mode only, so that a read can be issued
# in the place of a lookup right behind a hit
FOUR_EGRESS_PLACES = [("  EGRESS_PLACES: 3;\n", "  EGRESS_PLACES: 4;\n", 1),
                      ("    st.mode := mode;\n", "    st.mode := STREAMS;\n", 1)]

# name, model, edits (text, replacement, times it occurs), expected error
MUTANTS = [
    ("msg_inval_ignores_waiting_entry", "eac_msg.m",
     [("    entry[e].stale := true;\n", "    entry[e].stale := false;\n", 1)],
     "send carries a mapping removed"),
    ("msg_hit_ahead_of_parked", "eac_msg.m",
     [("      if matches(f, k) then\n", "      if matches(f, k) & !cache[k].valid then\n", 1)],
     "ahead of an older send"),
    ("msg_run_taken_from_its_tail", "eac_msg.m",
     [("    free_head := run_head;\n", "    free_head := run_tail;\n", 1)],
     "every park slot is on exactly one list"),
    ("msg_entry_never_freed", "eac_msg.m",
     [("& !entry[replay_queue[0]].next_send.valid & tail_count = 0\n==>",
       "& !entry[replay_queue[0]].next_send.valid & tail_count = 0 & false\n==>", 1)],
     "deadlock"),
    ("pipe_replay_ignores_reserved_places", "eac_pipe.m",
     [("& !old.replay_read_q & free_places > inflight;", "& !old.replay_read_q & free_places > 0;", 1),
      ("& free_places > inflight + (old.replay_read_q ? 1 : 0) + (slot_now ? 1 : 0);",
       "& free_places > (old.replay_read_q ? 1 : 0) + (slot_now ? 1 : 0);", 1)],
     "egress queue overflow"),
    ("pipe_one_bubble", "eac_pipe.m",
     [("    st.host_wait := 2;\n", "    st.host_wait := 1;\n", 1)],
     "array read in the slot of an array write"),
    ("pipe_inval_ignores_waiting_entry", "eac_pipe.m",
     [("        st.entry[match_entry].stale := true;\n", "        st.entry[match_entry].stale := false;\n", 1)],
     "send carries a mapping removed"),
    ("pipe_no_link_bypass", "eac_pipe.m",
     [("      cover \"replay takes a buffered link\" buffered_links(old, slot) = 1;\n"
       "      link_next := read_link(old, slot);",
       "      " + SRAM_LINK_ONLY.replace("\n    ", "\n      "), 1)],
     "replay followed a link that was never written"),
    ("pipe_free_ignores_s3_join", "eac_pipe.m",
     [("old.tail_count = 0 & !tail_push;", "old.tail_count = 0;", 1)],
     "every entry is in exactly one state"),
    ("pipe_entry_never_freed", "eac_pipe.m",
     [("old.tail_count = 0 & !tail_push;", "old.tail_count = 0 & !tail_push & false;", 1)],
     "accepted lookups not sent within the drain bound"),
    ("pipe_splice_from_tail", "eac_pipe.m",
     [("      st.link[old.free_tail] := old.run_head;\n", "      st.link[old.free_tail] := old.run_tail;\n", 1)],
     "every park slot is on exactly one list"),
    ("pipe_hit_ahead_of_parked", "eac_pipe.m",
     [("  if o.kind = LOOKUP | o.kind = INVAL then\n", "  if o.kind = LOOKUP & !o.hit | o.kind = INVAL then\n", 1)],
     "ahead of an older send"),
    # rules new with the RTL as built
    ("pipe_prefetch_ignores_buffered_link", "eac_pipe.m",
     [("    head_now := read_link(old, slot);\n",
       "    head_now.valid := !isundefined(old.link[slot]);\n"
       "    if head_now.valid then head_now.slot := old.link[slot]; endif;\n", 1)],
     "free list link read before it was written"),
    ("pipe_list_taken_at_start", "eac_pipe.m",
     [("    st.entry[e].state := REPLAYING;\n    st.replay_state := LOAD;\n",
       "    st.entry[e].state := REPLAYING;\n    st.replay_state := RUN;\n"
       "    st.replay_tail := old.entry[e].tail;\n"
       "    st.replay_mapping := old.entry[e].mapping;\n    st.replay_address := old.entry[e].head;\n"
       "    st.replay_more := true;\n", 1)],
     "every entry is in exactly one state"),
    ("pipe_seed_loaded_at_flush_write", "eac_pipe.m",
     [("    for k: Key do st.home[k] := KEYS - 1 - old.home[k]; endfor;\n", "", 1),
      ("  st.flush_req := true;\n", "  st.flush_req := true;\n  for k: Key do st.home[k] := KEYS - 1 - st.home[k]; endfor;\n", 1)],
     "hit on a line that another key filled"),
    ("pipe_grant_leaves_lookup_ready_open", "eac_pipe.m",
     [("  ready_next := open & !grant & credit_ok", "  ready_next := open & credit_ok", 1)],
     "two ops in one S1 slot"),
    # rules new with lookups joining the replaying list and slots recycled
    ("msg_join_after_list_sent", "eac_msg.m",
     [("  return entry[e].next_send.valid & tail_count = 0;",
       "  return tail_count = 0;", 1)],
     "every park slot is on exactly one list"),
    ("msg_recycle_while_run_waits", "eac_msg.m",
     [("  if !run_valid & !prefetched.valid then", "  if !prefetched.valid then", 1)],
     "every park slot is on exactly one list"),
    ("pipe_recycle_while_run_waits", "eac_pipe.m",
     [("  recycle := old.replay_read_q & !old.run_valid & old.prefetch_count < places;",
       "  recycle := old.replay_read_q & old.prefetch_count < places;", 1)],
     "every park slot is on exactly one list"),
    ("pipe_splice_drops_slot_read_in_its_cycle", "eac_pipe.m",
     [("    st.free_count := st.free_count + old.run_count + (append ? 1 : 0);",
       "    st.free_count := st.free_count + old.run_count;", 1),
      ("  if append then\n    spliced_tail := old.read_address_q;\n  elsif old.run_valid then",
       "  if old.run_valid then", 1)],
     "every park slot is on exactly one list"),
    ("pipe_join_after_tail_read", "eac_pipe.m",
     [("  list_open := (old.replay_state = LOAD | (running & list_pending)) & old.tail_count = 0;",
       "  list_open := (old.replay_state = LOAD | running) & old.tail_count = 0;", 1)],
     "every park slot is on exactly one list"),
    ("pipe_replay_tail_ignores_joins", "eac_pipe.m",
     [("    if join_replay then st.replay_tail := old.prefetched[0]; endif;\n", "", 1)],
     "every entry is in exactly one state"),
    ("pipe_tail_read_ignores_join", "eac_pipe.m",
     [("    st.tail_read_q := list_address = old.replay_tail & !join_replay;",
       "    st.tail_read_q := list_address = old.replay_tail;", 1)],
     "every park slot is on exactly one list"),
    ("pipe_prefetch_reads_last_link", "eac_pipe.m",
     [("  prefetch_read := prefetch_take & !free_last;", "  prefetch_read := prefetch_take;", 1)],
     "free list link read before it was written"),
    ("pipe_link_write_with_prefetch_read", "eac_pipe.m",
     [("(!head_link | (link_idle & !prefetch_read))", "(!head_link | link_idle)", 1)],
     "two accesses to the link port in one cycle"),
    ("pipe_early_splice_with_list_read", "eac_pipe.m",
     [("(free_empty | !rp_read)));", "true));", 1)],
     "two accesses to the link port in one cycle"),
    # link forward of the write buffer
    ("pipe_link_forward_ors_matches", "eac_pipe.m", [OR_LINKS],
     "link read ORs two different buffered links"),
    ("pipe_link_forward_ors_matches_3_places", "eac_pipe.m", [OR_LINKS] + THREE_PLACES,
     "link read ORs two different buffered links"),
    # a lookup of the replaying key opens a filled entry while another used
    # fill waits
    ("msg_split_leaves_replaying_open", "eac_msg.m",
     [("        entry[m].closed := true;\n      elsif", "      elsif", 1)],
     "entry state, flags and queues agree"),
    ("msg_split_ahead_of_waiting_fill", "eac_msg.m",
     [("        replay_queue[replay_count] := e;\n        replay_count := replay_count + 1;\n        entry[m].closed",
       "        replay_queue[replay_count] := replay_queue[replay_count - 1];\n"
       "        replay_queue[replay_count - 1] := e;\n"
       "        replay_count := replay_count + 1;\n        entry[m].closed", 1)],
     "used fill overtaken in the replay queue"),
    ("msg_split_not_queued", "eac_msg.m",
     [("        replay_queue[replay_count] := e;\n        replay_count := replay_count + 1;\n        entry[m].closed",
       "        entry[m].closed", 1)],
     "entry state, flags and queues agree"),
    ("msg_split_left_waiting", "eac_msg.m",
     [("        entry[e].continuation := true;\n",
       "        entry[e].continuation := true;\n        entry[e].state := WAITING;\n        request_fill(e);\n", 1)],
     "entry state, flags and queues agree"),
    ("pipe_split_leaves_replaying_open", "eac_pipe.m",
     [("      st.entry[match_entry].closed := true;\n    elsif join then", "    elsif join then", 1)],
     "every entry is in exactly one state"),
    ("pipe_split_ahead_of_waiting_fill", "eac_pipe.m",
     [("      st.replay_queue[st.replay_count] := e;\n      st.replay_count := st.replay_count + 1;\n"
       "      st.entry[match_entry].closed",
       "      st.replay_queue[st.replay_count] := st.replay_queue[st.replay_count - 1];\n"
       "      st.replay_queue[st.replay_count - 1] := e;\n"
       "      st.replay_count := st.replay_count + 1;\n      st.entry[match_entry].closed", 1)],
     "used fill overtaken in the replay queue"),
    ("pipe_split_not_queued", "eac_pipe.m",
     [("      st.replay_queue[st.replay_count] := e;\n      st.replay_count := st.replay_count + 1;\n"
       "      st.entry[match_entry].closed",
       "      st.entry[match_entry].closed", 1)],
     "every entry is in exactly one state"),
    ("pipe_split_left_waiting", "eac_pipe.m",
     [("      st.entry[e].continuation := true;\n",
       "      st.entry[e].continuation := true;\n      st.entry[e].state := WAITING;\n      request_fill(e);\n", 1)],
     "every entry is in exactly one state"),
    ("pipe_yield_counts_tail_fifo", "eac_pipe.m",
     [("  st.held_short_q := lookup_valid & !old.lookup_ready & !park_credit;\n",
       "  st.held_short_q := lookup_valid & !old.lookup_ready & !(park_credit & tail_credit);\n", 1),
      ("  return st.prefetch_count < needed | WB_PLACES - st.wb_count < needed;\n",
       "  return st.prefetch_count < needed | WB_PLACES - st.wb_count < needed\n"
       "    | TAIL_PLACES - st.tail_count < needed;\n", 1)],
     "replay yields a cycle that brings back no credit"),
    # a list read in the place of a lookup of the replay head's key, and the
    # write buffer's turn after it
    ("pipe_every_lookup_parks", "eac_pipe.m",
     [("    st.s2_parks := slot_op.send.key = old.entry[old.replay_queue[0]].key;\n",
       "    st.s2_parks := true;\n", 1)],
     "two egress writes in one cycle"),
    ("pipe_parks_on_s3_key", "eac_pipe.m",
     [("  if slot_op.kind = LOOKUP & old.replay_count > 0 then\n"
       "    st.s2_parks := slot_op.send.key = old.entry[old.replay_queue[0]].key;\n",
       "  if slot_op.kind = LOOKUP & old.s3.kind = LOOKUP then\n"
       "    st.s2_parks := slot_op.send.key = old.s3.send.key;\n", 1)],
     "two egress writes in one cycle"),
    ("pipe_parks_on_s3_key_4_places", "eac_pipe.m",
     [("  if slot_op.kind = LOOKUP & old.replay_count > 0 then\n"
       "    st.s2_parks := slot_op.send.key = old.entry[old.replay_queue[0]].key;\n",
       "  if slot_op.kind = LOOKUP & old.s3.kind = LOOKUP then\n"
       "    st.s2_parks := slot_op.send.key = old.s3.send.key;\n", 1)] + FOUR_EGRESS_PLACES,
     "two egress writes in one cycle"),
    ("pipe_no_buffer_turn", "eac_pipe.m",
     [("  buffer_turn := old.parked_read_q & !old.s2_parks & old.port.kind = LOOKUP & old.wb_count > 0;\n",
       "  buffer_turn := false;\n", 1)],
     "write buffer overflow"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_fails.py OUT_DIR")
    out = pathlib.Path(sys.argv[1])
    here = pathlib.Path(__file__).resolve().parent
    runner = str(here / "run_model.sh")

    def prepare(mutant):
        name, model, edits, _ = mutant
        text = (here / model).read_text()
        for old, new, count in edits:
            if text.count(old) != count:
                return f"{name}: FAIL: rule text found {text.count(old)} times, expected {count}"
            text = text.replace(old, new)
        work = out / name
        work.mkdir(parents=True, exist_ok=True)
        (work / model).write_text(text)
        run = subprocess.run([runner, "--build-only", str(work), str(work / model)],
                             capture_output=True, text=True)
        return run.stdout.strip() if run.returncode else ""

    # Each compile takes one core, so four verifiers are built at once. The
    # checks then run one at a time on the model's own threads.
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("MODEL_BUILDS", "4"))) as pool:
        problems = list(pool.map(prepare, MUTANTS))

    caught = 0
    for mutant, problem in zip(MUTANTS, problems):
        name, model, _, expect = mutant
        if problem:
            print(f"{name}: {problem}")
            continue
        work = out / name
        run = subprocess.run([runner, "--check-only", "--expect-error", expect, str(work), str(work / model)],
                             capture_output=True, text=True)
        print(f"{name}: {run.stdout.strip()}", flush=True)
        caught += run.returncode == 0
    missed = len(MUTANTS) - caught
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
