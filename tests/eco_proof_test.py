#!/usr/bin/env python3
# Change-order proof test

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import eco_patch  # noqa: E402


def break_gate(source, target):
    """Turn the first AND2 that drives an endpoint into an OR2 of the same size."""
    text = source.read_text()
    endpoint_wires = set(re.findall(r"^  assign e\w+ = (w\d+);$", text, re.M))
    for match in re.finditer(r"^  AND2(x\w+) (\\\S+) \(([^;]*)\);$", text, re.M):
        output = re.search(r"\.Y\((w\d+)\)", match.group(3))
        if output and output.group(1) in endpoint_wires:
            target.write_text(text[:match.start()] + "  OR2" + text[match.start() + 6:])
            print(f"eco-proof-test: {match.group(2)[1:]} changed from AND2{match.group(1)} to OR2{match.group(1)}, "
                  f"driving {output.group(1)}")
            return
    sys.exit("eco-proof-test: FAIL no AND2 drives an endpoint")


def attempt(name, prover, folder, golden, candidate, liberty, timeout=3600):
    """None where the patch script accepts the pair, else its refusal."""
    print(f"eco-proof-test: {name}", flush=True)
    try:
        eco_patch.prove(prover, folder, golden, candidate, liberty, timeout)
    except SystemExit as refusal:
        print(refusal.code, flush=True)
        return str(refusal.code)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prover", required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--edited", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    results = []

    def expect(name, refusal, wanted=None):
        if wanted is None:
            passed = refusal is None
        else:
            passed = refusal is not None and re.search(wanted, refusal) is not None
        print(f"eco-proof-test: {'PASS' if passed else 'FAIL'} {name}", flush=True)
        results.append(passed)

    # Prove the good pair
    refusal = attempt("good pair", args.prover, args.work / "good", args.new, args.edited, args.liberty)
    expect("the good pair is proved", refusal)

    # Refuse one gate changed
    broken = args.work / "edited_broken.v"
    break_gate(args.edited, broken)
    refusal = attempt("one gate changed", args.prover, args.work / "broken", args.new, broken, args.liberty)
    expect("one gate changed is refused as not equivalent", refusal, r"says not-equivalent \(exit 1\)")

    # Refuse a checker that cannot run, that prints other lines, or that hangs
    refusal = attempt("missing checker", str(args.work / "no_such_prover"), args.work / "missing",
                      args.new, args.edited, args.liberty)
    expect("a missing checker fails the proof", refusal, r"could not run")
    refusal = attempt("stray line", "sh -c 'echo verdict equivalent; echo Networks are equivalent'",
                      args.work / "stray", args.new, args.edited, args.liberty)
    expect("a stray line fails the proof", refusal, r"not one verdict")
    refusal = attempt("no answer", "sh -c 'exec sleep 30'", args.work / "hang", args.new, args.edited, args.liberty,
                      timeout=3)
    expect("a checker that hangs fails the proof", refusal, r"no answer in 3 s")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
