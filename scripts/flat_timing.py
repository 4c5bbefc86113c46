#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing sessions by mode and corner
# ============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SESSION_TIMEOUT_S = 3600


def arguments():
    parser = argparse.ArgumentParser(
        description="Times d2drx flat with its four d2drx_chan partitions. "
        "Paths may hold {mode}, {corner} (slow, fast) and {process} (SS, FF); "
        "the defaults are each level's 6_final views.")
    parser.add_argument("--top-netlist", help="top netlist (default 6_final.v of the top)")
    parser.add_argument("--chan-netlist", help="partition netlist (default 6_final.v of d2drx_chan)")
    parser.add_argument("--top-spef", help="top SPEF (default 6_final.spef of the top)")
    parser.add_argument("--chan-spef", help="partition SPEF, read once per instance")
    parser.add_argument("--signoff", nargs=2, metavar=("TOP", "CHAN"),
                        help="sign-off output folders of the top and the partition, "
                        "whose layout/final.v and parasitics/SS.spef or FF.spef are used")
    parser.add_argument("--sdc", help="SDC (default constraints/d2drx.{mode}.sdc)")
    parser.add_argument("--scheduled", help="file of further scheduled clock pins, one pattern a line")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--out", help="reports and logs (default build/flat_timing/reports)")
    parser.add_argument("--threads", type=int, default=3, help="sessions run at once, one thread each")
    return parser.parse_args()


def settings(args):
    values = {
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_CHAN_NETLIST": args.chan_netlist,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_CHAN_SPEF": args.chan_spef,
        "FLAT_SDC": args.sdc,
        "FLAT_SCHEDULED": args.scheduled,
    }
    if args.signoff:
        top, chan = args.signoff
        values["FLAT_TOP_NETLIST"] = values["FLAT_TOP_NETLIST"] or f"{top}/layout/final.v"
        values["FLAT_CHAN_NETLIST"] = values["FLAT_CHAN_NETLIST"] or f"{chan}/layout/final.v"
        values["FLAT_TOP_SPEF"] = values["FLAT_TOP_SPEF"] or f"{top}/parasitics/{{process}}.spef"
        values["FLAT_CHAN_SPEF"] = values["FLAT_CHAN_SPEF"] or f"{chan}/parasitics/{{process}}.spef"
    # The sessions run from the project's root.
    return {name: os.path.abspath(value) for name, value in values.items() if value}


def run(mode, corner, values, out):
    log = out / f"{mode}.{corner}.log"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, **values)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return log, code


def verdicts(mode, corner, log, code):
    """The session's result lines; a session that did not finish adds a failure."""
    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith(("PASS  ", "FAIL  "))]
    finished = any(line.startswith(f"flat_timing {mode}/{corner}:") for line in lines)
    if code == "timeout":
        results.append(f"FAIL  {mode}/{corner}  session timed out after {SESSION_TIMEOUT_S} s, see {log}")
    elif not finished:
        errors = [line for line in lines if line.startswith("Error")]
        last = errors[-1] if errors else (lines[-1] if lines else "no output")
        results.append(f"FAIL  {mode}/{corner}  session ended with code {code}: {last}")
    elif code != 0 and not any(line.startswith("FAIL") for line in results):
        results.append(f"FAIL  {mode}/{corner}  session ended with code {code}, see {log}")
    return results


def main():
    args = arguments()
    out = pathlib.Path(os.path.abspath(args.out)) if args.out else ROOT / "build" / "flat_timing" / "reports"
    out.mkdir(parents=True, exist_ok=True)
    values = settings(args)
    values["FLAT_REPORTS"] = str(out)

    if not shutil.which("sta") or "FLOW_HOME" not in os.environ:
        print("FAIL  flat_timing cannot run without sta on the path and FLOW_HOME set")
        print("flat_timing: 0 passed, 1 failed")
        return 1

    sessions = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = {session: pool.submit(run, *session, values, out) for session in sessions}

    lines = []
    for session in sessions:
        lines += verdicts(*session, *jobs[session].result())
    passed = sum(line.startswith("PASS") for line in lines)
    failed = len(lines) - passed
    lines.append(f"flat_timing: {passed} passed, {failed} failed")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    print("\n".join(lines[:-1]))
    print(f"Reports and logs are in {out}.")
    print(lines[-1])
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
