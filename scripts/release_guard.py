#!/usr/bin/env python3
# ============================================================================
# release_guard.py
# Released levels' sources against release 1.4
# ============================================================================

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = "tests/cases/release-1.4.sha256"
RELEASE = "release 1.4"

# ----------------------------------------------------------------------------
# Files of the released levels
# ----------------------------------------------------------------------------

# Every file of the release tree that matches one of these patterns is
# summed. A star does not cross a folder, so rtl/s150/ is outside rtl/*.sv.
GUARDED = [
    "design.json",
    "designs/goshenite_eco1.json",
    "designs/goshenite_r2.json",
    "designs/goshenite_s150.json",
    "flow/goshenite_eco1.mk",
    "flow/goshenite_r2.mk",
    "flow/goshenite_s150.mk",
    "flow/goshenite_ports.tsv",
    "flow/layer_rc_s150.tcl",
    "flow/eco1.mk",
    "rtl/*.sv",
    "rtl/s150/*.sv",
    "tb/*",
    "eco/*",
    "tests/cases/*/*.hex",
    "tests/cases/goshenite_r2/*/*.hex",
    "tests/cases/goshenite_s150/*/*.hex",
    "constraints/*.sdc",
    "constraints/s150/*.sdc",
    "signoff/goshenite.toml",
    "signoff/goshenite_eco1.toml",
    "signoff/goshenite_r2.toml",
    "signoff/goshenite_s150.toml",
]

# The flow settings that select each level's RTL
LEVEL_CONFIGS = {
    "goshenite": "flow/config.mk",
    "goshenite_r2": "flow/goshenite_r2.mk",
    "goshenite_eco1": "flow/goshenite_eco1.mk",
    "goshenite_s150": "flow/goshenite_s150.mk",
}
ECO1_COPY = "build/eco1/src/rtl"

# A new HDL file in these folders fails the check, because rtl/*.sv is read
# by wildcard into the synthesis of every level and tb/ is copied whole into
# the ECO level's patched tree.
WATCHED_FOLDERS = ["rtl", "rtl/s150", "tb"]
HDL_SUFFIXES = (".sv", ".svh", ".v", ".vh")

# Files that may be added to a watched folder after the release, with the
# reason that no released level reads them
ALLOWED_NEW = {}


def matches(path, pattern):
    parts = path.split("/")
    pattern_parts = pattern.split("/")
    if len(parts) != len(pattern_parts):
        return False
    return all(fnmatch.fnmatchcase(part, want) for part, want in zip(parts, pattern_parts))


def guarded(path):
    return any(matches(path, pattern) for pattern in GUARDED)


def sha256(data):
    return hashlib.sha256(data).hexdigest()


# ----------------------------------------------------------------------------
# Each level's RTL as its flow settings select it
# ----------------------------------------------------------------------------

# The settings are read by make itself in a scratch tree whose flow/ and
# rtl/ point at the tree under test, with the ECO level's patched copy
# standing in as a link to rtl/. VERILOG_FILES is taken out of the
# environment, since goshenite's settings give way to one found there.
def synthesis_files(tree):
    lists = {}
    with tempfile.TemporaryDirectory(prefix="release_guard_") as scratch:
        scratch = Path(scratch)
        (scratch / "flow").symlink_to(tree / "flow")
        (scratch / "rtl").symlink_to(tree / "rtl")
        (scratch / ECO1_COPY).parent.mkdir(parents=True)
        (scratch / ECO1_COPY).symlink_to(tree / "rtl")
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("VERILOG_FILES", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
        for level, config in LEVEL_CONFIGS.items():
            command = ["make", "--no-print-directory", "-s", "-f", str(scratch / config),
                       "--eval", "release-guard-files: ; @printf '%s\\n' $(VERILOG_FILES)",
                       "DESIGN_CONFIG=%s" % (scratch / config), "release-guard-files"]
            try:
                result = subprocess.run(command, cwd=scratch, env=environment, capture_output=True,
                                        text=True, timeout=60)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise RuntimeError("make could not read %s: %s" % (config, error))
            if result.returncode != 0:
                raise RuntimeError("make could not read %s: %s" % (config, result.stderr.strip()))
            names = []
            for line in result.stdout.split():
                path = Path(line)
                if not path.is_relative_to(scratch):
                    raise RuntimeError("%s selects %s, outside the tree" % (config, line))
                names.append(path.relative_to(scratch).as_posix())
            if not names:
                raise RuntimeError("%s selects no RTL" % config)
            lists[level] = names
    return lists


# ----------------------------------------------------------------------------
# Manifest from the release commit
# ----------------------------------------------------------------------------

def git(*arguments, binary=False):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True)
    if result.returncode != 0:
        raise RuntimeError("git %s: %s" % (" ".join(arguments), result.stderr.decode().strip()))
    return result.stdout if binary else result.stdout.decode()


def write_manifest(commit, manifest):
    commit = git("rev-parse", "--verify", commit + "^{commit}").strip()
    paths = [path for path in git("ls-tree", "-r", "--name-only", commit).splitlines() if guarded(path)]
    missing = [pattern for pattern in GUARDED if not any(matches(path, pattern) for path in paths)]
    if missing:
        raise RuntimeError("no file of %s matches %s" % (commit[:7], ", ".join(missing)))
    sums = {path: sha256(git("show", "%s:%s" % (commit, path), binary=True)) for path in paths}

    # The release tree's flow/ and rtl/, for its own file lists
    with tempfile.TemporaryDirectory(prefix="release_tree_") as tree:
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "flow", "rtl"],
                                 capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", tree], input=archive, check=True)
        lists = synthesis_files(Path(tree))

    for level, names in lists.items():
        for name in names:
            source = "rtl/" + name[len(ECO1_COPY) + 1:] if name.startswith(ECO1_COPY + "/") else name
            if source not in sums:
                raise RuntimeError("%s synthesizes %s, which is not summed" % (level, name))

    width = max(len(level) for level in lists)
    lines = [
        "# Generated by scripts/release_guard.py --write %s from %s's commit; never edited by hand"
        % (commit[:7], RELEASE),
        "commit %s" % commit,
        "",
    ]
    lines += ["file %s %s" % (sums[path], path) for path in sorted(sums)]
    lines.append("")
    for level, names in lists.items():
        lines += ["synth %-*s %s" % (width, level, name) for name in names]
    (ROOT / manifest).write_text("\n".join(lines) + "\n")
    print("wrote %s: %d files and %d file lists of %s" % (manifest, len(sums), len(lists), commit[:7]))


# ----------------------------------------------------------------------------
# Check of the working tree
# ----------------------------------------------------------------------------

def read_manifest(manifest):
    commit = None
    sums = {}
    lists = {}
    text = (ROOT / manifest).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "commit" and len(fields) == 2:
            commit = fields[1]
        elif fields[0] == "file" and len(fields) == 3 and len(fields[1]) == 64:
            sums[fields[2]] = fields[1]
        elif fields[0] == "synth" and len(fields) == 3:
            lists.setdefault(fields[1], []).append(fields[2])
        else:
            raise RuntimeError("%s line %d not understood: %s" % (manifest, number, line))
    if commit is None or not sums or sorted(lists) != sorted(LEVEL_CONFIGS):
        raise RuntimeError("%s holds no commit, no files or not every level's file list" % manifest)
    return commit, sums, lists


def check(manifest):
    commit, sums, released_lists = read_manifest(manifest)
    failures = []

    for path, expected in sorted(sums.items()):
        file = ROOT / path
        if not file.is_file():
            failures.append("missing  %s" % path)
        else:
            actual = sha256(file.read_bytes())
            if actual != expected:
                failures.append("changed  %s (%s, released %s)" % (path, actual[:12], expected[:12]))

    for folder in WATCHED_FOLDERS:
        for entry in sorted((ROOT / folder).iterdir()):
            path = "%s/%s" % (folder, entry.name)
            if entry.is_dir() or not entry.name.endswith(HDL_SUFFIXES) or path in sums:
                continue
            if path in ALLOWED_NEW:
                print("allowed  %s (%s)" % (path, ALLOWED_NEW[path]))
            else:
                failures.append("new      %s" % path)

    lists = synthesis_files(ROOT)
    for level, released in released_lists.items():
        selected = lists[level]
        added = sorted(set(selected) - set(released))
        dropped = sorted(set(released) - set(selected))
        failures += ["added    %s to the synthesis of %s" % (name, level) for name in added]
        failures += ["dropped  %s from the synthesis of %s" % (name, level) for name in dropped]
        if not added and not dropped and selected != released:
            failures.append("order    of the synthesis files of %s" % level)

    for failure in failures:
        print(failure)
    if failures:
        count = "1 difference" if len(failures) == 1 else "%d differences" % len(failures)
        print("RELEASE GUARD FAIL: %s from %s (%s)" % (count, RELEASE, commit[:7]))
        return 1
    print("RELEASE GUARD PASS: %d files and %d synthesis file lists equal %s (%s)"
          % (len(sums), len(lists), RELEASE, commit[:7]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the released levels' files with %s." % RELEASE)
    parser.add_argument("--manifest", default=MANIFEST)
    parser.add_argument("--write", metavar="COMMIT", help="write the manifest from this commit")
    arguments = parser.parse_args()
    try:
        if arguments.write:
            write_manifest(arguments.write, arguments.manifest)
            return 0
        return check(arguments.manifest)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print("RELEASE GUARD FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
