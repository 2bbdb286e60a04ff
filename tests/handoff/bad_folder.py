#!/usr/bin/env python3
# Hand-off checks on a damaged folder

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

TOP = "tellurite_det"


def damage(source, target):
    """Copy the hand-off folder with one fault in each kind of file, and return what each check must say."""
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in source.iterdir():
        (target / path.name).symlink_to(path.resolve())
    expected = []

    def rewrite(name, change):
        text = (source / name).read_text()
        (target / name).unlink()
        (target / name).write_text(change(text))

    # Drop a pin and swap two others in the pin order
    def pins(text):
        lines = text.splitlines()
        rows = [index for index, line in enumerate(lines) if not line.startswith("#")]
        lines[rows[0]], lines[rows[1]] = lines[rows[1]], lines[rows[0]]
        words = lines[rows[5]].split()
        lines[rows[5]] = lines[rows[5]].replace(words[6], f"{float(words[6]) + 0.048:.3f}", 1)
        del lines[rows[-1]]
        return "\n".join(lines) + "\n"
    rewrite(f"{TOP}_pins.txt", pins)
    expected += ["FAIL pin order pins", "FAIL pin order sequence", "FAIL pin order places", "FAIL lef pin places"]

    # Drop a register from a scan chain
    rewrite("scan_chains.txt", lambda text: "\n".join(text.splitlines()[1:]) + "\n")
    expected.append("FAIL scan chains")

    # Grow the abstract by one site
    rewrite(f"{TOP}.lef", lambda text: re.sub(r"SIZE\s+([\d.]+)", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f}",
                                               text, count=1))
    expected.append("FAIL lef size")

    # Lose one net's parasitics at SS
    def spef(text):
        start = text.index("*D_NET", text.index("*D_NET") + 1)
        end = text.index("*END", start) + len("*END")
        return text[:start] + text[end:]
    rewrite(f"{TOP}_SS.spef", spef)
    expected += ["FAIL SS spef nets", "FAIL spef corners"]

    # Leave out the FF timing model
    (target / f"{TOP}_FF.lib").unlink()
    expected += ["FAIL FF liberty", "FAIL corner order"]

    # Bring back the helper and drop a budget
    rewrite(f"{TOP}_func_SS.sdc", lambda text: text.replace("set_propagated_clock [all_clocks]",
                                                           "source /opt/signoff/sdc.tcl\nset_propagated_clock [all_clocks]"))
    rewrite(f"{TOP}_func_FF.sdc", lambda text: re.sub(r"^set_input_delay -clock clk -max .*\$stream_inputs\n", "", text,
                                                     count=1, flags=re.M))
    expected += ["FAIL func SS sdc alone", "FAIL func FF sdc statements"]

    # Put another cell at the top of the GDS
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("other")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    (target / f"{TOP}.gds").unlink()
    layout.write(str(target / f"{TOP}.gds"))
    expected.append("FAIL gds top")

    # Fail the loop report
    rewrite("loop_report.rst", lambda text: text.replace("Result: PASS (0 failures)", "Result: FAIL (1 failure)"))
    expected.append("FAIL loop report")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Run the hand-off checks on a damaged copy of the folder.")
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--results", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timer", required=True, help="timer command line for the port slacks")
    parser.add_argument("--rtl", default=f"rtl/{TOP}.sv", help="RTL file of the top module")
    parser.add_argument("--func-sdc", help="the project's functional constraints, if not the default")
    args = parser.parse_args()

    bad = args.work / "handoff"
    print(f"bad folder: damaging a copy of {args.handoff} in {bad}", flush=True)
    expected = damage(args.handoff, bad)

    # Check the folder
    command = [sys.executable, "scripts/check_views.py", str(bad), "--def", str(args.results / "final.def"), "--rtl",
               args.rtl, "--top", TOP, "--handoff"]
    if args.func_sdc:
        command += ["--func-sdc", args.func_sdc]
    result = subprocess.run(command, capture_output=True, text=True)
    (args.work / "check_views.log").write_text(result.stdout + result.stderr)
    print(result.stdout, end="", flush=True)
    passed = 0
    failed = 0
    for line in expected:
        if any(f"check_views: {line}" in output for output in result.stdout.splitlines()):
            passed += 1
            print(f"bad folder: seen {line}")
        else:
            failed += 1
            print(f"bad folder: not seen {line}")
    if result.returncode == 0:
        failed += 1
        print("bad folder: check_views.py passed the damaged folder")

    # Time a budget that is 5 ps off
    ports = args.work / "ports"
    shutil.rmtree(ports, ignore_errors=True)
    (bad / f"{TOP}_func_SS.sdc").unlink()
    text = (args.handoff / f"{TOP}_func_SS.sdc").read_text()
    shifted = re.sub(r"^(set_input_delay -clock clk -max )([\d.]+)( \$stream_inputs)$",
                     lambda match: f"{match.group(1)}{float(match.group(2)) + 5:.3f}{match.group(3)}", text, count=1,
                     flags=re.M)
    (bad / f"{TOP}_func_SS.sdc").write_text(shifted)
    for name in (f"{TOP}_FF.lib", f"{TOP}_SS.spef"):
        (bad / name).unlink(missing_ok=True)
        (bad / name).symlink_to((args.handoff / name).resolve())
    result = subprocess.run([sys.executable, "scripts/compare_port_slacks.py", "--timer", args.timer, "--results",
                             str(args.results), "--handoff", str(bad), "--work", str(ports), "--output",
                             str(args.work / "port_slacks.txt")], capture_output=True, text=True)
    (args.work / "port_slacks.log").write_text(result.stdout + result.stderr)
    caught = [line for line in result.stdout.splitlines() if line.startswith("ports: FAIL func SS in input setup")]
    print("\n".join(caught))
    if result.returncode != 0 and caught:
        passed += 1
        print("bad folder: seen the 5 ps budget in the port slacks")
    else:
        failed += 1
        print("bad folder: the port slacks did not catch the 5 ps budget")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
