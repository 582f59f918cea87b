#!/usr/bin/env python3
# ============================================================================
# measures.py : utilization, Vt mix, clock and IR split checks
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

LEVEL_NAMES = {"engine": "spgemm_engine", "cluster": "spgemm_cluster"}


class Verdict:
    def __init__(self, label):
        self.label = label
        self.failures = 0

    def judge(self, name, value, limit, passed, unit=""):
        word = "PASS" if passed else "FAIL"
        print(f"{word:<5}{name:<34}{value:>10.2f} {unit:<4} {limit}")
        if not passed:
            self.failures += 1

    def info(self, name, value, unit="", text=""):
        print(f"{'INFO':<5}{name:<34}{value:>10.2f} {unit:<4} {text}")

    def fail(self, text):
        print(f"FAIL {self.label}: {text}")
        self.failures += 1

    def finish(self):
        word = "FAIL" if self.failures else "PASS"
        print(f"MEASURES {word} {self.label}")
        return 1 if self.failures else 0


# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
def run_layout(args):
    verdict = Verdict(args.level)
    if not os.path.isfile(args.database):
        verdict.fail(f"missing database {args.database}")
        return verdict.finish()

    environment = dict(os.environ, MEASURE_LEVEL=args.level, MEASURE_DATABASE=args.database,
                       MEASURE_SPEF=args.spef or "", MEASURE_ENGINE_VIEW=args.engine_view or "",
                       MEASURE_TRIAL_TREE="1" if args.trial_tree else "0")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/measures.tcl"]
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit).returncode
    except FileNotFoundError:
        verdict.fail("openroad not found")
        return verdict.finish()
    except subprocess.TimeoutExpired:
        verdict.fail(f"openroad took over {args.time_limit} s, see {args.log}")
        return verdict.finish()

    figures, notes, errors, done = {}, [], [], False
    with open(args.log) as log:
        for line in log:
            match = re.fullmatch(r"measure (\S+)\s+(\S+)\n?", line)
            if match:
                figures[match.group(1)] = match.group(2)
            elif line.startswith("note "):
                notes.append(line[5:].strip())
            elif line.startswith(("Error", "[ERROR")):
                errors.append(line.strip())
            elif line.strip() == "MEASURES DONE":
                done = True
    print(f"database {args.database}, log {args.log}")
    for note in notes:
        print(f"note: {note}")
    if status != 0 or not done:
        last = errors[-1] if errors else "no error line"
        verdict.fail(f"openroad exited with {status} before the end ({last})")

    def number(name):
        if name not in figures:
            verdict.fail(f"no figure {name} in {args.log}")
            return None
        try:
            return float(figures[name])
        except ValueError:
            verdict.fail(f"figure {name} is not a number: {figures[name]}")
            return None

    # Area and flavours
    total = number("total_utilization_pct")
    if total is not None:
        if args.total_utilization_max is None:
            verdict.info("utilization, cells+taps+macros", total, "%", "over the core, no limit set")
        else:
            verdict.judge("utilization, cells+taps+macros", total, f"at most {args.total_utilization_max}",
                          total <= args.total_utilization_max, "%")

    cells = number("cell_utilization_pct")
    ceiling = args.cell_utilization_max if args.cell_utilization_max is not None \
        else number("limit_cell_utilization_max_pct")
    floor = number("limit_cell_utilization_min_pct") if "limit_cell_utilization_min_pct" in figures else None
    if None not in (cells, ceiling):
        if floor is None:
            verdict.judge("utilization, cells over core-macros", cells, f"at most {ceiling:g}",
                          cells <= ceiling, "%")
        else:
            verdict.judge("utilization, cells over core-macros", cells, f"{floor:g} to {ceiling:g} (unplaced)",
                          floor <= cells <= ceiling, "%")

    count = number("cells")
    slvt = number("cells_SL")
    other = number("cells_other")
    if None not in (count, slvt, other):
        if count <= 0:
            verdict.fail("the database has no standard cells")
        else:
            share = 100.0 * slvt / count
            verdict.judge("SLVT share of cells", share, f"at most {args.slvt_max:g}", share <= args.slvt_max, "%")
        if other:
            verdict.fail(f"{other:.0f} cells have no ASAP7 flavour suffix")

    # Clocks
    tree = figures.get("clock_tree")
    if tree is None:
        verdict.fail(f"no clock figures in {args.log}")
    elif tree == "none":
        verdict.fail("the database has no clock tree, so skew and insertion cannot be measured")
    else:
        skew = number("clk_flops_skew_ps")
        latest = number("clk_flops_max_ps")
        mean = number("clk_flops_mean_ps")
        if skew is not None and args.skew_max is not None:
            verdict.judge("clk skew at the flops", skew, f"at most {args.skew_max:g}", skew <= args.skew_max, "ps")
        elif skew is not None:
            verdict.info("clk skew at the flops", skew, "ps")
        if latest is not None and args.insertion_max is not None:
            verdict.judge("clk insertion at the flops, latest", latest, f"at most {args.insertion_max:g}",
                          latest <= args.insertion_max, "ps")
        elif latest is not None:
            verdict.info("clk insertion at the flops, latest", latest, "ps")
        if mean is not None and args.mean_max is not None:
            verdict.judge("clk insertion at the flops, mean", mean, f"at most {args.mean_max:g}",
                          mean <= args.mean_max, "ps")
        elif mean is not None:
            verdict.info("clk insertion at the flops, mean", mean, "ps")
        if "clk_macros_min_ps" in figures and mean is not None:
            early, late = number("clk_macros_min_ps"), number("clk_macros_max_ps")
            verdict.info("clk at macros, earliest - flop mean", early - mean, "ps")
            verdict.info("clk at macros, latest - flop mean", late - mean, "ps")
        if "axi_clk_flops_skew_ps" in figures and args.skew_max is not None:
            axi = number("axi_clk_flops_skew_ps")
            verdict.judge("axi_clk skew at the flops", axi, f"at most {args.skew_max:g}", axi <= args.skew_max, "ps")
        if args.level == "engine":
            registers = number("port_registers")
            if registers is not None and registers < 1:
                verdict.fail("no port register found")
            elif registers is not None:
                spread = number("port_flops_skew_ps")
                port_mean = number("port_flops_mean_ps")
                if spread is not None:
                    verdict.judge(f"clk spread at {registers:.0f} port registers", spread,
                                  f"at most {args.port_spread_max:g}", spread <= args.port_spread_max, "ps")
                if None not in (port_mean, mean):
                    verdict.info("port register mean - flop mean", port_mean - mean, "ps")

    return verdict.finish()


# ----------------------------------------------------------------------------
# IR split
# ----------------------------------------------------------------------------
def ir_figure(verdict, level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        verdict.fail(f"{level} report {path} cannot be read: {error}")
        return None
    # The ECO configurations judge the same top under their own names.
    if report.get("top") != LEVEL_NAMES[level]:
        verdict.fail(f"{path} is the report of {report.get('top')}, not {LEVEL_NAMES[level]}")
        return None
    check = report.get("checks", {}).get("ir")
    if check is None:
        verdict.fail(f"{path} has no ir check (run {report.get('verdict')})")
        return None
    for item in check.get("items", []):
        print(f"{level:<8} ir {item.get('status', '?'):<5} {item.get('name', '?')}: {item.get('text', '')}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        verdict.fail(f"{path} gives no ir_drop_pct figure (ir check {check.get('status')})")
        return None
    return float(value)


def limit_of(verdict, path):
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    except (OSError, tomllib.TOMLDecodeError) as error:
        verdict.fail(f"{path} cannot be read: {error}")
        return None
    if not isinstance(value, (int, float)):
        verdict.fail(f"{path} has no [limits] ir_drop_pct")
        return None
    return float(value)


def run_ir(args):
    verdict = Verdict("ir split")
    shares, drops = {}, {}
    for level, report, limits in (("engine", args.engine_report, args.engine_limits),
                                  ("cluster", args.cluster_report, args.cluster_limits)):
        shares[level] = limit_of(verdict, limits)
        drops[level] = ir_figure(verdict, level, report)
        if shares[level] is not None and args.share_scale != 1.0:
            shares[level] *= args.share_scale
        if None not in (shares[level], drops[level]):
            verdict.judge(f"{level} drop, its share", drops[level], f"at most {shares[level]:g}",
                          drops[level] <= shares[level], "%")

    if None not in shares.values():
        budget = sum(shares.values())
        verdict.judge("engine + cluster shares", budget, f"at most {args.total:g}", budget <= args.total + 1e-9, "%")
    if None not in drops.values():
        stacked = sum(drops.values())
        verdict.judge("engine + cluster drop", stacked, f"at most {args.total:g}", stacked <= args.total, "%")
    return verdict.finish()


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Project measures that sign-off does not judge")
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="figures of one level's database")
    layout.add_argument("level", choices=sorted(LEVEL_NAMES))
    layout.add_argument("--database", required=True)
    layout.add_argument("--spef", help="slow-corner SPEF; parasitics are estimated from placement without it")
    layout.add_argument("--engine-view", help="the engine's SS Liberty view, for the cluster")
    layout.add_argument("--trial-tree", action="store_true", help="build a clock tree in the session when none exists")
    layout.add_argument("--log", required=True)
    layout.add_argument("--time-limit", type=int, default=1800)
    layout.add_argument("--slvt-max", type=float, default=35.0)
    layout.add_argument("--cell-utilization-max", type=float)
    layout.add_argument("--total-utilization-max", type=float)
    layout.add_argument("--skew-max", type=float, help="bound on the flops' skew; reported only without it")
    layout.add_argument("--insertion-max", type=float, help="bound on the latest arrival; reported only without it")
    layout.add_argument("--mean-max", type=float, help="bound on the mean arrival; reported only without it")
    layout.add_argument("--port-spread-max", type=float, required=True)

    ir = commands.add_parser("ir", help="IR drop of both levels against the shared budget")
    ir.add_argument("--engine-report", required=True)
    ir.add_argument("--cluster-report", required=True)
    ir.add_argument("--engine-limits", default="signoff/spgemm_engine.limits.toml")
    ir.add_argument("--cluster-limits", default="signoff/spgemm_cluster.limits.toml")
    ir.add_argument("--total", type=float, default=3.0)
    ir.add_argument("--share-scale", type=float, default=1.0, help="scales both shares, to tighten them")

    args = parser.parse_args()
    if args.command == "layout" and args.level == "cluster" and not args.engine_view:
        parser.error("the cluster needs --engine-view")
    return run_layout(args) if args.command == "layout" else run_ir(args)


if __name__ == "__main__":
    sys.exit(main())
