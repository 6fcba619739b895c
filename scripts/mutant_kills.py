#!/usr/bin/env python3
"""Each mutation of a kill list on its own copy of the RTL, with the run that must fail on it."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

FIELDS = ("what", "file", "instance", "edit", "run", "reason")

# The runner of each run kind, all of which read SIMULATOR from the environment
RUNNERS = {
    "tag-repeat": lambda model: ["sh", "scripts/tag_repeat_sim.sh", "--model", model],
    "macro-rules": lambda model: ["sh", "scripts/macro_rules_sim.sh"],
    "bist-test-mode": lambda model: ["sh", "scripts/bist_test_mode_sim.sh"],
    "cdc-status": lambda model: ["sh", "scripts/directed_sim.sh", "--bench", "cdc_status"],
    "reset-handshake": lambda model: ["sh", "scripts/directed_sim.sh", "--bench", "reset_handshake"],
}

# Put after the module's port list when the mutation sits in one instance. The name
# ends the instance path that %m gives.
INSTANCE_TEXT = """
  // mutation in {instance} alone
  string mutant_path;
  bit mutant_here;

  initial begin
    mutant_path = $sformatf("%m");
    mutant_here = mutant_path.len() >= {length} &&
        mutant_path.substr(mutant_path.len() - {length}, mutant_path.len() - 1) == "{instance}";
    if (mutant_here) begin
      $display("MUTANT in %m");
    end
  end
"""


class ListError(Exception):
    pass


def read_list(path):
    entries = []
    entry = None
    field = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            field = None
            continue
        if line.startswith("survivor ") or line.startswith("check "):
            kind, key = line.split(None, 1)
            entry = {"kind": kind, "key": key.strip(), "edit": [], "line": number}
            entries.append(entry)
            field = None
        elif line[0].isspace():
            if entry is None or field is None or field == "edit":
                raise ListError("%s:%d: a continuation line needs a field before it" % (path, number))
            entry[field] += " " + line.strip()
        else:
            if entry is None:
                raise ListError("%s:%d: a field outside a block" % (path, number))
            parts = line.split(None, 1)
            field = parts[0]
            if field not in FIELDS or len(parts) < 2:
                raise ListError("%s:%d: unknown or empty field %r" % (path, number, field))
            if field == "edit":
                entry["edit"].append(parts[1])
            elif field in entry:
                raise ListError("%s:%d: a second %s" % (path, number, field))
            else:
                entry[field] = parts[1].strip()
    keys = [entry["key"] for entry in entries]
    for entry in entries:
        where = "%s:%d" % (path, entry["line"])
        if keys.count(entry["key"]) > 1:
            raise ListError("%s: %s is listed twice" % (where, entry["key"]))
        if "what" not in entry:
            raise ListError("%s: no what" % where)
        mutated = "file" in entry or entry["edit"] or "run" in entry
        if mutated and not ("file" in entry and entry["edit"] and entry.get("run") in RUNNERS):
            raise ListError("%s: an edit needs file, edit and a run of %s" % (where, ", ".join(RUNNERS)))
        if not mutated and "reason" not in entry:
            raise ListError("%s: neither an edit nor a reason" % where)
        if "instance" in entry and not mutated:
            raise ListError("%s: an instance without an edit" % where)
    return entries


def run(kind, model, rtl, out, log):
    command = RUNNERS[kind](model) + ["--rtl", str(rtl), "--out", str(out)]
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result.returncode, time.time() - start


def insert_instance(text, instance, path):
    lines = text.split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith("module ")), None)
    if start is None:
        raise ListError("%s has no module" % path)
    end = next((index for index in range(start, len(lines)) if lines[index].rstrip() == ");"), None)
    if end is None:
        raise ListError("%s: no end of the port list" % path)
    block = INSTANCE_TEXT.format(instance=instance, length=len(instance)).rstrip("\n").split("\n")
    return "\n".join(lines[:end + 1] + block + lines[end + 1:])


def mutate(entry, rtl, copy):
    shutil.copytree(rtl, copy)
    relative = Path(entry["file"])
    if relative.parts[0] != "rtl":
        raise ListError("%s: the file %s is not in rtl/" % (entry["key"], entry["file"]))
    target = copy.joinpath(*relative.parts[1:])
    if not target.is_file():
        raise ListError("%s: no %s" % (entry["key"], target))
    text = target.read_text()
    if "instance" in entry:
        text = insert_instance(text, entry["instance"], target)
    for index, expression in enumerate(entry["edit"], 1):
        result = subprocess.run(["sed", "-e", expression], input=text, stdout=subprocess.PIPE,
                                stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            raise ListError("%s: edit %d is refused by sed: %s" % (entry["key"], index, result.stderr.strip()))
        if result.stdout == text:
            raise ListError("%s: edit %d changes nothing in %s" % (entry["key"], index, entry["file"]))
        text = result.stdout
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, type=Path)
    parser.add_argument("--model", required=True)
    parser.add_argument("--rtl", default="rtl", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--only", help="comma-separated keys of the blocks to run, such as refresh,23")
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
    except (OSError, ListError) as error:
        print("mutant kills: %s" % error)
        return 2
    if args.only:
        keys = args.only.split(",")
        unknown = [key for key in keys if key not in [entry["key"] for entry in entries]]
        if unknown:
            print("mutant kills: %s not in %s" % (", ".join(unknown), args.list))
            return 2
        entries = [entry for entry in entries if entry["key"] in keys]
    if not args.rtl.is_dir():
        print("mutant kills: no RTL folder at %s" % args.rtl)
        return 2
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    # Every run must pass on the RTL as it is
    lines = []
    failed = 0
    unsure = 0
    for kind in sorted({entry["run"] for entry in entries if "run" in entry}):
        status, seconds = run(kind, args.model, args.rtl, args.out / ("plain_" + kind), args.out / ("plain_" + kind + ".log"))
        if status == 0:
            lines.append("%s on %s: pass, %.0f s" % (kind, args.rtl, seconds))
        else:
            lines.append("%s on %s: FAIL with exit status %d, see %s" % (kind, args.rtl, status,
                                                                        args.out / ("plain_" + kind + ".log")))
            failed += 1
        print(lines[-1], flush=True)

    # Each mutation on its own copy
    for entry in entries:
        name = "%s %s" % (entry["kind"], entry["key"])
        if "run" not in entry:
            lines.append("%s: no test: %s" % (name, entry["reason"]))
            print(lines[-1], flush=True)
            continue
        folder = args.out / entry["key"]
        folder.mkdir()
        try:
            mutate(entry, args.rtl, folder / "rtl")
        except ListError as error:
            lines.append("%s: NO VERDICT, %s" % (name, error))
            print(lines[-1], flush=True)
            unsure += 1
            continue
        status, seconds = run(entry["run"], args.model, folder / "rtl", folder / "run", folder / "run.log")
        found = 1
        if "instance" in entry:
            # A run may simulate more than once, and every simulation names the instance.
            places = {line for log in (folder / "run").rglob("run.log")
                      for line in log.read_text().splitlines() if line.startswith("MUTANT in ")}
            found = len(places)
        if found != 1:
            lines.append("%s: NO VERDICT, the mutation is in %d instances, not in %s alone" % (name, found, entry["instance"]))
            unsure += 1
        elif status == 1:
            verb = "killed" if entry["kind"] == "survivor" else "fails"
            lines.append("%s: %s by %s (%.0f s)" % (name, verb, entry["run"], seconds))
        elif status == 0:
            lines.append("%s: NOT KILLED, %s passes on the mutant" % (name, entry["run"]))
            failed += 1
        else:
            lines.append("%s: NO VERDICT, %s ended with exit status %d, see %s" % (name, entry["run"], status,
                                                                                 folder / "run.log"))
            unsure += 1
        print(lines[-1], flush=True)

    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("mutant kills: %d listed, %d runs not as required, %d without a verdict" % (len(entries), failed, unsure))
    if unsure:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
