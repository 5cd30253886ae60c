#!/usr/bin/env python3
"""Run the frame-slot Murphi models, or their planted-fault copies, with rumur."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
# The largest run takes about 260 s alone, and a shared machine can make it
# several times slower, which would end it as a time-out.
TIME_LIMIT = 900
THREADS = 1

# Constant settings per run. Every run must finish inside TIME_LIMIT on one
# thread. Only the runs with OLD = 3 can admit a frame two trigger periods
# old, which a writer collision needs.
CONFIGS = {
    "messages-normal": ("slots_messages.m",
                        {"OLD": "3", "DISCARDS": "false", "LOSSES": "0", "MEMORY_RESETS": "0",
                         "CORE_RESETS": "0"}),
    "messages-discard": ("slots_messages.m",
                         {"OLD": "3", "DISCARDS": "true", "LOSSES": "0", "MEMORY_RESETS": "0",
                          "CORE_RESETS": "0", "DEPTH": "1"}),
    "messages-loss": ("slots_messages.m",
                      {"OLD": "2", "DISCARDS": "false", "LOSSES": "1", "MEMORY_RESETS": "0",
                       "CORE_RESETS": "0", "DEPTH": "1"}),
    "messages-memory-reset": ("slots_messages.m",
                              {"OLD": "2", "DISCARDS": "false", "LOSSES": "0", "MEMORY_RESETS": "1",
                               "CORE_RESETS": "0"}),
    "messages-core-reset": ("slots_messages.m",
                            {"OLD": "2", "DISCARDS": "false", "LOSSES": "0", "MEMORY_RESETS": "0",
                             "CORE_RESETS": "1"}),
    "pipeline-loss": ("slots_pipeline.m", {"LOSS": "true", "HOST_STALLS": "false", "LATE": "true"}),
    "pipeline-host-stall": ("slots_pipeline.m", {"LOSS": "false", "HOST_STALLS": "true", "LATE": "true"}),
}

# Planted faults: (name, config, original text, replacement, expected message).
# Each must be caught by the named check, not merely make the run fail.
MUTANTS = [
    ("writer takes a locked slot", "messages-normal",
     "  if mem_slots[c][s].locked | mem_slots[c][s].state = WRITING then",
     "  if mem_slots[c][s].state = WRITING then",
     'invariant "writer never holds a locked slot" failed'),
    ("lock granted without checking the frame", "messages-normal",
     "      elsif mem_slots[c][r.slot[c]].age != r.age\n",
     "      elsif false\n",
     "invariant \"admitted pair keeps its frames\" failed"),
    ("release frees every entry's slots", "messages-normal",
     "      if mem_slots[c][s].locked & mem_slots[c][s].owner = e then\n"
     "        unlock_slot(c, s);",
     "      if mem_slots[c][s].locked then\n"
     "        unlock_slot(c, s);",
     "invariant \"admitted pair keeps its frames\" failed"),
    ("newest frame not marked consumed", "messages-normal",
     "        if !o[c] then\n          newest[c].consumed := true;\n        end;\n",
     "",
     "frame admitted twice"),
    ("writer takes a locked older frame", "messages-normal",
     "  if mem_slots[c][s].locked | mem_slots[c][s].state = WRITING then\n    return 3;",
     "  if (mem_slots[c][s].locked & !is_older(c, s)) | mem_slots[c][s].state = WRITING then\n"
     "    return 3;",
     'invariant "writer never holds a locked slot" failed'),
    ("writer takes the older frame before a free slot", "messages-normal",
     "  if mem_slots[c][s].state = FREE then\n    return 0;\n  end;\n"
     "  if is_newest(c, s) then\n    return 2;\n  end;\n  return 1;",
     "  if mem_slots[c][s].state = FREE then\n    return 1;\n  end;\n"
     "  if is_newest(c, s) then\n    return 2;\n  end;\n  return 0;",
     "complete frame overwritten while a slot is free"),
    ("writer takes the newest frame before the older one", "messages-normal",
     "  if is_newest(c, s) then\n    return 2;\n  end;\n  return 1;",
     "  if is_newest(c, s) then\n    return 1;\n  end;\n  return 2;",
     "newest frame overwritten while the older one is unlocked"),
    ("older frame not kept at a frame end", "messages-normal",
     "    mem_older[c] := mem_newest[c];\n",
     "    if mem_newest[c].valid & !mem_slots[c][mem_newest[c].slot].locked then\n"
     "      clear_slot(mem_slots[c][mem_newest[c].slot]);\n    end;\n"
     "    clear_mem_frame(mem_older[c]);\n",
     'cover "lock of an older frame granted"'),
    ("locked older frame freed at a frame end", "messages-normal",
     "      if !mem_slots[c][mem_older[c].slot].locked then\n"
     "        clear_slot(mem_slots[c][mem_older[c].slot]);\n      end;\n",
     "      clear_slot(mem_slots[c][mem_older[c].slot]);\n",
     'invariant "admitted pair keeps its frames" failed'),
    ("release frees the older frame", "messages-normal",
     "  if !is_newest(c, s) & !is_older(c, s) then",
     "  if !is_newest(c, s) then",
     'invariant "newest and older frames are complete, in order" failed'),
    ("admission leaves older frames unconsumed", "messages-normal",
     "        older[c].consumed := older[c].valid;\n",
     "        if o[c] then\n          older[c].consumed := true;\n        end;\n",
     'invariant "no frame older than an admitted one can be admitted" failed'),
    ("scheduler drops the newest frame at a frame event", "messages-normal",
     "      older[m.camera] := newest[m.camera];\n",
     "      clear_table(older[m.camera]);\n",
     'cover "pair admitted with an older frame"'),
    ("older frame loses its consumed bit", "messages-loss",
     "      older[m.camera] := newest[m.camera];\n",
     "      older[m.camera] := newest[m.camera];\n      older[m.camera].consumed := false;\n",
     "frame admitted twice"),
    ("dropped pair left unconsumed", "messages-loss",
     "        newest[c].consumed := true;\n        newest[c].dropped := true;\n      end;\n"
     "      if older[c].valid & older[c].frame.age = was_age then\n"
     "        older[c].consumed := true;\n        older[c].dropped := true;\n",
     "        newest[c].dropped := true;\n      end;\n"
     "      if older[c].valid & older[c].frame.age = was_age then\n"
     "        older[c].dropped := true;\n",
     "frame of a dropped pair admitted"),
    ("older pair chosen before the newest", "messages-normal",
     "        if agree(c, false, d, false) then\n          o := false;\n",
     "        if agree(c, true, d, true) then\n          o := true;\n"
     "        elsif agree(c, false, d, false) then\n          o := false;\n",
     "an older pair admitted while a newer one is ready"),
    ("pairs not failed on a memory reset", "messages-memory-reset",
     "      if entries[e].state != IDLE then\n        entries[e].failed := true;\n      end;",
     "",
     "invariant \"admitted pair keeps its frames\" failed"),
    ("no error completion on a memory reset", "messages-memory-reset",
     "      case READING:\n        send_response(READ_END, e, true);",
     "      case READING:",
     "invariant \"outstanding requests are in flight\" failed"),
    ("core reset does not flush the bridge", "messages-core-reset",
     "    mem_held[e] := false;\n  end;\n  flush_bridge();\nend;\n\nrule \"core reset released\"",
     "    mem_held[e] := false;\n  end;\nend;\n\nrule \"core reset released\"",
     "invariant \"bridge empty while the core is in reset\" failed"),
    ("lost camera never released", "messages-loss",
     "    !core_reset & clock_running[c] & loss_hold[c]",
     "    false",
     "liveness property \"lost cameras rejoin\" violated"),
    ("core reset never released", "messages-core-reset",
     "rule \"core reset released\"\n  core_reset",
     "rule \"core reset released\"\n  false",
     "deadlock"),
    ("descriptor set free before readout", "pipeline-host-stall",
     "  return sets[c][k].own | sets[c][k].next | sets[c][k].readout;",
     "  return sets[c][k].own | sets[c][k].next;",
     "readout of another pair's descriptors"),
    ("temporal reader not counted", "pipeline-loss",
     "      sets[c][pointer[c]].next := true;",
     "      sets[c][pointer[c]].next := false;",
     "previous set is not the recorded previous frame"),
    ("set pointer flips on every pair", "pipeline-loss",
     "      if select_use[c] then\n        assert entry_id",
     "      if !select_use[c] then\n        pointer[c] := 1 - pointer[c];\n      end;\n"
     "      if select_use[c] then\n        assert entry_id",
     "liveness property \"records keep coming\" violated"),
    ("slots released at replay end", "pipeline-host-stall",
     "    replay_busy := false;\n    undefine replay_seq;",
     "    replay_busy := false;\n    pairs[replay_seq].locked[0] := false;\n"
     "    pairs[replay_seq].locked[1] := false;\n    undefine replay_seq;",
     "patch reads from an unlocked slot"),
    ("frame events not held during admission", "pipeline-host-stall",
     "     -> !(select_valid | (pair_ready() & pipeline_free())))",
     "     -> true)",
     "admitted frame is not the selected one"),
    ("empty pair skipped by the matcher", "pipeline-loss",
     "      if !handoff_valid | format_start then\n        handoff_valid := true;\n"
     "        handoff_seq := p;\n        match_next := (match_next + 1) % SEQS;",
     "      if !handoff_valid | format_start then\n"
     "        match_next := (match_next + 1) % SEQS;",
     "record out of order"),
    ("older frames kept at a newer admission", "pipeline-host-stall",
     "          newest[c].consumed := true;\n          older[c].consumed := true;",
     "          newest[c].consumed := true;",
     'invariant "no frame older than an admitted one can be admitted" failed'),
    ("only the newest frames pair", "pipeline-host-stall",
     "    return agree(false, false) | agree(false, true) | agree(true, false) | agree(true, true);",
     "    return agree(false, false);",
     'cover "pair admitted with the left frame before the newest"'),
]


def configure(text, settings):
    for name, value in settings.items():
        text, count = re.subn(r"^  %s: [^;]*;" % name, "  %s: %s;" % (name, value),
                              text, flags=re.M)
        if count != 1:
            raise RuntimeError("constant %s not found exactly once" % name)
    return text


def check(name, text, workdir):
    """Build and run one verifier. Returns (status, states, seconds, output)."""
    model = os.path.join(workdir, name + ".m")
    source = os.path.join(workdir, name + ".c")
    binary = os.path.join(workdir, name)
    with open(model, "w") as handle:
        handle.write(text)
    subprocess.run(["rumur", "--threads", str(THREADS), "--pack-state", "off",
                    "--output", source, model], check=True, capture_output=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", binary, source, "-lpthread"],
                   check=True, capture_output=True)
    start = time.time()
    try:
        run = subprocess.run([binary], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return "time-out", None, time.time() - start, ""
    seconds = time.time() - start
    output = run.stdout + run.stderr
    with open(os.path.join(workdir, name + ".log"), "w") as handle:
        handle.write(output)
    found = re.search(r"^\s*(\d+) states, \d+ rules fired", output, re.M)
    states = int(found.group(1)) if found else None
    if run.returncode == 0 and "No error found." in output and states is not None:
        return "pass", states, seconds, output
    return "fail", states, seconds, output


def first_error(output):
    found = re.search(r"error trace for the error:\s*\n\s*(.+)", output)
    if found:
        return found.group(1).strip()
    found = re.search(r"^\s*(liveness property .* violated)", output, re.M)
    if found:
        return found.group(1)
    found = re.search(r"^\s*(cover .* not hit)", output, re.M)
    return found.group(1) if found else "no error line"


def run_model(workdir, name):
    model, settings = CONFIGS[name]
    try:
        with open(os.path.join(HERE, model)) as handle:
            text = configure(handle.read(), settings)
        status, states, seconds, output = check(name, text, workdir)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as problem:
        return "FAIL %-24s could not run: %s" % (name, problem), False
    if status == "pass":
        return "PASS %-24s %10d states %6.0f s" % (name, states, seconds), True
    detail = first_error(output) if status == "fail" else status
    return "FAIL %-24s %s" % (name, detail), False


def run_mutant(workdir, mutant):
    name, config, original, replacement, expected = mutant
    model, settings = CONFIGS[config]
    tag = "mutant-" + re.sub(r"[^a-z0-9]+", "-", name.lower()).strip("-")
    try:
        with open(os.path.join(HERE, model)) as handle:
            text = configure(handle.read(), settings)
        if text.count(original) != 1:
            raise RuntimeError("fault site not found exactly once")
        status, states, seconds, output = check(tag, text.replace(original, replacement), workdir)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as problem:
        return "FAIL %-50s could not run: %s" % (name, problem), False
    message = first_error(output)
    if status == "fail" and expected in output:
        return "PASS %-50s caught: %s" % (name, message), True
    return "FAIL %-50s %s, wanted: %s" % (name, status if status != "fail" else message,
                                          expected), False


def run_all(function, workdir, items, jobs):
    """Run items on up to jobs threads of their own and print in list order."""
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for line, ok in pool.map(lambda item: function(workdir, item), items):
            print(line, flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["models", "mutants"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    passed = failed = 0
    if shutil.which("rumur") is None or shutil.which("cc") is None:
        print("FAIL rumur or cc not found on PATH")
        failed = 1
    elif arguments.mode == "models":
        unknown = [name for name in arguments.only if name not in CONFIGS]
        if unknown:
            print("FAIL unknown run %s" % ", ".join(unknown))
            failed = 1
        else:
            passed, failed = run_all(run_model, arguments.build, arguments.only or list(CONFIGS),
                                     arguments.jobs)
    else:
        chosen = [mutant for mutant in MUTANTS if not arguments.only or mutant[0] in arguments.only]
        passed, failed = run_all(run_mutant, arguments.build, chosen, arguments.jobs)
        if arguments.only and len(chosen) != len(arguments.only):
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
