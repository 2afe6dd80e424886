#!/usr/bin/env python3
"""Run each model once on a broken rule and require the checker to catch it."""

import concurrent.futures
import pathlib
import subprocess
import sys

# name, model, text to replace, replacement, times it occurs, expected error
MUTANTS = [
    ("msg_inval_ignores_waiting_entry", "eac_msg.m",
     "    entry[e].stale := true;\n", "    entry[e].stale := false;\n", 1,
     "send carries a mapping removed"),
    ("msg_hit_ahead_of_parked", "eac_msg.m",
     "      if matches(m, k) then\n", "      if matches(m, k) & !cache[k].valid then\n", 1,
     "ahead of an older send"),
    ("msg_splice_from_tail", "eac_msg.m",
     "  free_head.slot := entry[e].head;\n", "  free_head.slot := entry[e].tail;\n", 1,
     "every park slot is on exactly one list"),
    ("msg_entry_never_freed", "eac_msg.m",
     "  & !entry[replay_queue[0]].next_send.valid & tail_count = 0\n==>",
     "  & !entry[replay_queue[0]].next_send.valid & tail_count = 0 & false\n==>", 1,
     "deadlock"),
    ("pipe_replay_ignores_reserved_places", "eac_pipe.m",
     "st.egress_count + egress_reserved(old) < EGRESS_PLACES",
     "st.egress_count < EGRESS_PLACES", 2,
     "egress queue overflow"),
    ("pipe_one_bubble", "eac_pipe.m",
     "    st.bubbles := 2;\n  elsif", "    st.bubbles := 1;\n  elsif", 1,
     "send carries a mapping removed"),
    ("pipe_inval_ignores_waiting_entry", "eac_pipe.m",
     "    st.entry[e].stale := true;\n", "    st.entry[e].stale := false;\n", 1,
     "send carries a mapping removed"),
    ("pipe_no_link_bypass", "eac_pipe.m",
     "          if old.wb[i].link_from = slot then\n", "          if false then\n", 1,
     "replay followed a link that was never written"),
    ("pipe_free_ignores_s3_join", "eac_pipe.m",
     "        freeing := false;\n", "        freeing := true;\n", 1,
     "every entry is in exactly one state"),
    ("pipe_entry_never_freed", "eac_pipe.m",
     "& old.tail_count = 0 then\n    e := old.replay_queue[0];\n    freeing := true;",
     "& old.tail_count = 0 & false then\n    e := old.replay_queue[0];\n    freeing := true;", 1,
     "accepted lookups not sent within the drain bound"),
    ("pipe_splice_from_tail", "eac_pipe.m",
     "      st.free_head.slot := old.entry[e].head;\n",
     "      st.free_head.slot := old.entry[e].tail;\n", 1,
     "every park slot is on exactly one list"),
    ("pipe_hit_ahead_of_parked", "eac_pipe.m",
     "    if exists m: EntryId do matched_in(old, m, o.send.key) endexists then\n",
     "    if !o.hit & exists m: EntryId do matched_in(old, m, o.send.key) endexists then\n", 1,
     "ahead of an older send"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_fails.py OUT_DIR")
    out = pathlib.Path(sys.argv[1])
    here = pathlib.Path(__file__).resolve().parent

    def check(mutant):
        name, model, old, new, count, expect = mutant
        text = (here / model).read_text()
        if text.count(old) != count:
            return f"{name}: FAIL: rule text found {text.count(old)} times, expected {count}", False
        work = out / name
        work.mkdir(parents=True, exist_ok=True)
        broken = work / model
        broken.write_text(text.replace(old, new))
        run = subprocess.run([str(here / "run_model.sh"), "--expect-error", expect, str(work), str(broken)],
                             capture_output=True, text=True)
        return f"{name}: {run.stdout.strip()}", run.returncode == 0

    # Generating and compiling a verifier takes most of the time, so three
    # mutants run at once (4 checker threads each).
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(check, MUTANTS))
    for line, _ in results:
        print(line)
    caught = sum(1 for _, ok in results if ok)
    missed = len(results) - caught
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
