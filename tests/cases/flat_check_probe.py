import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def run_check(command, folder):
    result = subprocess.run(shlex.split(command) + [str(folder)], capture_output=True, text=True)
    fails = {line for line in result.stdout.splitlines() if line.startswith("FAIL")}
    return result.returncode, fails


def edit(path, pattern, replacement, count=1):
    text = path.read_text()
    new, done = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if not done:
        raise ValueError(f"{path.name}: nothing matches {pattern}")
    path.write_text(new)


def set_budget(path, side, slice, bus, outside=None, margin=None, share=None):
    """Rewrites one budget line, keeping the margin consistent unless it is given."""
    text = path.read_text()
    pattern = re.compile(rf"^budget {side} {slice} {bus} (\w+) share (\S+) outside (\S+) margin (\S+) pin (\S+)$", re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"{path.name}: no {side} budget of {slice} {bus}")
    direction, old_share, old_outside, old_margin, pin = match.groups()
    share = float(old_share) if share is None else share
    outside = float(old_outside) if outside is None else outside
    if margin is None:
        margin = share - outside if side == "max" else outside - share
    line = f"budget {side} {slice} {bus} {direction} share {share:.1f} outside {outside:.1f} margin {margin:.1f} pin {pin}"
    path.write_text(text[:match.start()] + line + text[match.end():])


def cut_short(path):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:len(lines) // 2]) + "\n")


def add_untimed(path, slice, port):
    text = path.read_text()
    match = re.search(rf"^ports {slice} measured (\d+) untimed (\d+)(.*)$", text, re.M)
    line = f"ports {slice} measured {int(match.group(1)) - 1} untimed {int(match.group(2)) + 1}{match.group(3)} {port}"
    path.write_text(text[:match.start()] + line + text[match.end():])


# Each doctored copy changes one report in one way, and names the words that
# a new FAIL line of the check must hold.
DOCTORED = [
    ("budget_over", "slow_func.rpt", lambda p: set_budget(p, "max", "u_slice2", "lane_token", outside=620.0),
     "u_slice2 lane_token max outside 620.0"),
    ("budget_min_under", "fast_func.rpt", lambda p: set_budget(p, "min", "u_slice1", "look_req_ready", outside=-3.0),
     "u_slice1 look_req_ready min outside -3.0"),
    ("margin_forged", "slow_func.rpt", lambda p: set_budget(p, "max", "u_slice0", "look_rsp_flags", margin=25.0),
     "does not follow"),
    ("share_widened", "slow_func.rpt", lambda p: set_budget(p, "max", "u_slice3", "iss_data", share=650.0),
     "share in signoff/dsb_slice.toml"),
    ("shift_share_narrowed", "slow_shift.rpt", lambda p: set_budget(p, "max", "u_slice1", "scan_in", share=2000.0),
     "share in signoff/dsb_slice.toml"),
    ("budget_line_dropped", "slow_func.rpt",
     lambda p: edit(p, r"^budget max u_slice3 iss_valid .*\n", ""), "no max budget line for u_slice3 iss_valid"),
    ("insertion_over", "typical_func.rpt", lambda p: edit(p, r"^insertion late_max \S+", "insertion late_max 650.4"),
     "clock insertion 650.4"),
    ("skew_over", "fast_func.rpt", lambda p: edit(p, r"^skew mid_spread \S+", "skew mid_spread 120.3"),
     "clock skew 120.3"),
    ("setup_slack_negative", "slow_func.rpt",
     lambda p: edit(p, r"^slack setup inside_u_slice2 \S+", "slack setup inside_u_slice2 -0.2"),
     "setup slack inside_u_slice2 -0.2"),
    ("hold_slack_negative", "fast_shift.rpt",
     lambda p: edit(p, r"^slack hold crossing \S+", "slack hold crossing -0.3"), "hold slack crossing -0.3"),
    ("path_outside_levels", "slow_func.rpt", lambda p: edit(p, r"^worst setup \S+", "worst setup -250.0"),
     "worst setup slack -250.0 ps lies in the level groups"),
    ("die_ports_from_slice", "fast_func.rpt",
     lambda p: edit(p, r"^die_reference \S+", "die_reference u_slice2/u_port0.u_issue.iss_valid_q[0]$_DFF_P_/CLK"),
     "die ports count from the top's register u_slice2"),
    ("level_missing", "slow_shift.rpt", lambda p: edit(p, r"^slack setup top .*\n", ""), "lines for setup slack of top"),
    ("no_path", "fast_func.rpt", lambda p: edit(p, r"^slack hold inside_u_slice1 .*$", "slack hold inside_u_slice1 none"),
     "no hold path found for inside_u_slice1"),
    ("unparsed_line", "slow_func.rpt",
     lambda p: edit(p, r"^end$", "budget max u_slice0 lane_valid input share 450.0 outside nan margin nan pin x\nend"),
     "unparsed line"),
    ("cut_short", "fast_shift.rpt", cut_short, "cut short"),
    ("port_untimed", "slow_func.rpt", lambda p: add_untimed(p, "u_slice2", "lane_valid[0]"),
     "u_slice2 lane_valid[0] has no timed path"),
    ("annotation_lost", "slow_shift.rpt", lambda p: edit(p, r"^annotation .*$", "annotation unannotated 31 partial 0"),
     "loaded nets without parasitics 31"),
    ("other_inputs", "typical_func.rpt", lambda p: edit(p, r" top_spef \S+", " top_spef build/top/3_place.spef"),
     "build/top/3_place.spef"),
    ("report_missing", "fast_shift.rpt", lambda p: p.unlink(), "fast_shift.rpt: report missing"),
    ("macro_gate_missing", "slow_func_macro_gates.csv",
     lambda p: edit(p, r"^(u_flag_store\.u_bank_3\.u_macro/rclk),[^,]*,[^,]*,[^,]*$", r"\1,none,,"),
     "macro clock pins without a gate u_flag_store.u_bank_3.u_macro/rclk"),
    ("macro_gate_late", "slow_func_macro_gates.csv",
     lambda p: edit(p, r"^(u_slice1/\S+/wclk,[^,]+),[^,]+,", r"\1,-2.5,"),
     "worst gate enable setup_slack_ps -2.5"),
    ("alone_slack_missing", "alone_fast_func.rpt", lambda p: edit(p, r"^slack hold inside .*\n", ""),
     "no hold slack inside the slice alone"),
]


def copy_reports(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for report in list(source.glob("*.rpt")) + list(source.glob("*_macro_gates.csv")):
        if report.name != "check.rpt":
            shutil.copy(report, target)


def probe(command, folder, words, baseline, name):
    code, fails = run_check(command, folder)
    new = [line for line in fails - baseline if words in line]
    if code == 1 and new:
        print(f"PASS {name}: the check fails with '{new[0]}'")
        return True
    print(f"FAIL {name}: the check exited {code} without a new FAIL line holding '{words}'")
    return False


def main():
    parser = argparse.ArgumentParser(description="The flat timing check must fail on doctored reports and a cut SPEF.")
    parser.add_argument("--check", required=True, help="the check's command, without the report folder")
    parser.add_argument("reports", type=Path)
    parser.add_argument("probe_dir", type=Path)
    parser.add_argument("--cut-spef", nargs=2, metavar=("SESSION_DIR", "SPEF"),
                        help="slow_func report of a session whose slice SPEF lost its nets, and that SPEF")
    args = parser.parse_args()

    clean = args.probe_dir / "clean"
    copy_reports(args.reports, clean)
    code, baseline = run_check(args.check, clean)
    print(f"the reports as made: the check exits {code} with {len(baseline)} FAIL lines")

    results = []
    if args.cut_spef:
        session_dir, spef = args.cut_spef
        folder = args.probe_dir / "cut_spef_check"
        copy_reports(args.reports, folder)
        shutil.copy(Path(session_dir) / "slow_func.rpt", folder / "slow_func.rpt")
        inputs = re.search(r"--inputs (\S+) (\S+) (\S+) (\S+)", args.check)
        command = args.check.replace(inputs.group(0), f"--inputs {inputs.group(1)} {inputs.group(2)} "
                                     f"{inputs.group(3)} {spef}")
        results.append(probe(command, folder, "slow_func.rpt: loaded nets without parasitics", baseline, "cut_spef"))
    else:
        for name, report, change, words in DOCTORED:
            folder = args.probe_dir / name
            copy_reports(args.reports, folder)
            try:
                change(folder / report)
            except (ValueError, AttributeError, OSError) as error:
                print(f"FAIL {name}: the report could not be doctored: {error}")
                results.append(False)
                continue
            results.append(probe(args.check, folder, words, baseline, name))

    print(f"flat-check-probe: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
