#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit.

Reads the sign-off's power instance table (power/instances.tsv of a sign-off run folder: one
row per leaf instance with its internal, switching, leakage and total power in watts) and,
when given, the run's report.json for the fixed SRAM power and the run's own group figures.

    power_split.py RUN_DIR [RUN_DIR ...] [--labels=A,B] [--banks] [--trees=FILE,FILE]

Groups:
  macro          the SRAM macros by their Liberty (the fixed power per SRAM that the
                 specification adds is shown apart, from report.json)
  clock          the clock network: tree buffers (clkbuf_*), the SRAM clock chains, root
                 buffers and every clock gate (ICG*)
  sequential     flip-flops and latches
  combinational  the rest, fill, taps and decaps included (they draw nothing)
Units are the top-level instance names (u_*), with the clock network, the repair and port
buffers and the spare cells on rows of their own.

With --trees, one file a run (an empty name for a run without one), the clock gates and the
buffers behind each (scripts/gate_trees.tcl on the run's layout) give the power of each kind
of gate: the gates themselves and the tree buffers behind them.

With --banks the flip-flop power of each clock-gated bank of the specification's table of gates
is given as well (the registers of release 1.1 and 1.2 carry different names for the
coefficient words, so both names are matched).

The group sums are compared with the run's own figures (report.json: sequential, clock,
combinational and macro power) and the script exits 1 when one differs by more than 0.5%, or
when a table is missing or has a line it cannot read.
"""

import csv
import json
import re
import sys
from collections import OrderedDict, defaultdict
from pathlib import Path

GROUPS = ["macro", "clock", "sequential", "combinational"]
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|.*_clock_\d+$|.*_macros$|clk_root$|pclk_root$)")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|DLH|ASYNC)")

# clock-gated banks of release 1.2 (specification, section "Clock gates"), matched on the
# instance names of their flip-flops in either release
BANKS = OrderedDict([
    ("coefficient words", r"^u_coef_store\.(image_q|g_bank\[\d+\]\.word_q)\b"),
    ("history new_q, old_q", r"^u_hist_store\.(new_q|old_q)\b"),
    ("phase state_q", r"^u_phase_store\.state_q\b"),
    ("phase history_q", r"^u_phase_store\.(history_q|g_history\[\d+\]\.word_q)\b"),
    ("phase error and result", r"^u_phase_store\.(error_frame_q|error_stream_q|result_phase_q|result_valid_q|result_error_q)\b"),
    ("frame records", r"^u_frame_ctrl\.(slot_q|step_q|reference_q|adapt_q|sample_q)\b"),
    ("FIFO entries", r"^u_(in|res)_fifo\.entry_q\b"),
    ("held answer", r"^u_regs\.(core_rdata|core_err)\b"),
    ("drop counters", r"^u_regs\.drop_\w+_count_q\b"),
])


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(name, cell):
    if cell.startswith("ICG") and not name.startswith("u_"):
        return "(clock network)"
    if CLOCK_NAME.match(name):
        return "(clock network)"
    if name.startswith("spare_"):
        return "(spare cells)"
    match = re.match(r"^(u_[A-Za-z0-9_]+)(\[\d+\])?[./]", name)
    if match:
        return match.group(1) + (match.group(2) or "")
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "(fill, taps, decaps)"
    return "(repair and port buffers)"


# kinds of clock gate, by instance name
GATE_KINDS = OrderedDict([
    ("SRAM gates", r"\.u_cg_macro\."),
    ("word-register gates", r"^u_(coef_store\.g_bank|hist_store\.u_cg_(new|old)|phase_store\.(u_cg_state|g_history))"),
    ("per-frame stage gates", r"^u_(phase_store\.u_cg_(error|result)|frame_ctrl\.u_cg_records)"),
    ("FIFO entry gates", r"^u_(in|res)_fifo\.u_cg_entry"),
    ("register-file bank gates", r"^u_regs\.u_cg_(answer|drop)"),
    ("datapath, echo and register gates", r"^u_cg_(datapath|echo|regs)\."),
])


def read_trees(path):
    kinds = {}
    if not path:
        return kinds
    table = Path(path)
    if not table.is_file():
        sys.exit(f"FAIL {table}: no gate tree list")
    for number, line in enumerate(table.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "gate":
            gate = fields[1].replace("\\", "")
            members = [gate]
        elif len(fields) == 3 and fields[0] == "buffer":
            gate = fields[1].replace("\\", "")
            members = [fields[2].replace("\\", "")]
        else:
            sys.exit(f"FAIL {table}:{number}: unread line {line!r}")
        kind = next((kind for kind, pattern in GATE_KINDS.items() if re.search(pattern, gate)), None)
        if kind is None:
            sys.exit(f"FAIL {table}:{number}: gate {gate} of no known kind")
        for member in members:
            kinds[member] = kind
    return kinds


def read_run(folder, trees=""):
    folder = Path(folder)
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"FAIL {table}: no power instance table")
    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(float)
    bank_flops = defaultdict(int)
    gate_kinds = read_trees(trees)
    behind = defaultdict(float)
    with table.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"FAIL {table}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                sys.exit(f"FAIL {table}:{number}: {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                total = float(row[-1]) * 1e3
            except ValueError:
                sys.exit(f"FAIL {table}:{number}: unread power {row[-1]!r}")
            group = group_of(name, cell)
            groups[group] += total
            units[unit_of(name, cell)][group] += total
            if name in gate_kinds:
                behind[gate_kinds[name]] += total
            if group == "sequential":
                for bank, pattern in BANKS.items():
                    if re.match(pattern, name):
                        banks[bank] += total
                        bank_flops[bank] += 1
                        break
    report = folder / "report.json"
    figures = {}
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
    return {"groups": groups, "units": units, "banks": banks, "bank_flops": bank_flops,
            "figures": figures, "behind": behind, "trees": bool(gate_kinds)}


def main(argv):
    folders = [arg for arg in argv if not arg.startswith("--")]
    labels = None
    show_banks = "--banks" in argv
    for arg in argv:
        if arg.startswith("--labels="):
            labels = arg.split("=", 1)[1].split(",")
    if not folders:
        sys.exit(__doc__)
    trees = [""] * len(folders)
    for arg in argv:
        if arg.startswith("--trees="):
            trees = arg.split("=", 1)[1].split(",")
    labels = labels or [Path(folder).name for folder in folders]
    if len(labels) != len(folders) or len(trees) != len(folders):
        sys.exit("FAIL one label and one tree list (or an empty name) for each run folder")
    runs = [read_run(folder, tree) for folder, tree in zip(folders, trees)]
    failed = False

    width = max(12, *(len(label) for label in labels))
    print("Power by group, mW at TT on the sign-off workload")
    print(f"{'group':<28}" + "".join(f"{label:>{width + 2}}" for label in labels))
    for group in GROUPS:
        print(f"{group:<28}" + "".join(f"{run['groups'][group]:>{width + 2}.3f}" for run in runs))
    fixed = []
    for run in runs:
        macro = run["figures"].get("macro_power_mw")
        fixed.append(None if macro is None else macro - run["groups"]["macro"])
    if all(value is not None for value in fixed):
        print(f"{'fixed SRAM power':<28}" + "".join(f"{value:>{width + 2}.3f}" for value in fixed))
    totals = [sum(run["groups"].values()) + (value or 0.0) for run, value in zip(runs, fixed)]
    print(f"{'total':<28}" + "".join(f"{value:>{width + 2}.3f}" for value in totals))

    # the run's own figures, against which the groups are checked
    keys = {"macro": "macro_power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
            "combinational": "combinational_power_mw"}
    for label, run, value in zip(labels, runs, fixed):
        figures = run["figures"]
        if not figures:
            print(f"note: {label}: no report.json, groups not compared with the run's figures")
            continue
        for group, key in keys.items():
            own = figures.get(key)
            mine = run["groups"][group] + (value if group == "macro" else 0.0)
            if own is None:
                print(f"FAIL {label}: report.json has no {key}")
                failed = True
            elif abs(own - mine) > 0.005 * max(abs(own), 1e-3):
                print(f"FAIL {label}: {group} {mine:.3f} mW against the run's {key} {own:.3f}")
                failed = True
        total = figures.get("power_mw")
        if total is None or abs(total - sum(run["groups"].values()) - value) > 0.005 * total:
            print(f"FAIL {label}: total does not match the run's power_mw {total}")
            failed = True

    print()
    print("Power by unit, mW (all groups)")
    unit_names = sorted({unit for run in runs for unit in run["units"]},
                        key=lambda unit: -max(sum(run["units"][unit].values()) for run in runs))
    print(f"{'unit':<28}" + "".join(f"{label:>{width + 2}}" for label in labels))
    for unit in unit_names:
        print(f"{unit:<28}" + "".join(f"{sum(run['units'][unit].values()):>{width + 2}.3f}" for run in runs))

    if show_banks:
        print()
        print("Flip-flop power of the clock-gated banks, mW (flops)")
        print(f"{'bank':<28}" + "".join(f"{label:>{width + 10}}" for label in labels))
        for bank in BANKS:
            print(f"{bank:<28}" + "".join(
                f"{run['banks'][bank]:>{width + 2}.3f} ({run['bank_flops'][bank]:>4})" for run in runs))
    if any(run["trees"] for run in runs):
        print()
        print("Clock gates and the tree buffers behind them, mW")
        print(f"{'kind':<36}" + "".join(f"{label:>{width + 2}}" for label in labels))
        for kind in GATE_KINDS:
            print(f"{kind:<36}" + "".join(
                f"{run['behind'][kind]:>{width + 2}.3f}" if run["trees"] else f"{'-':>{width + 2}}"
                for run in runs))
    if failed:
        print("FAIL power split: the groups do not add up to the run's figures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
