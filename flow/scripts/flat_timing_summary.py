"""Flat timing summary: slack, port budgets and slice comparison from the sta sessions."""

import argparse
import fnmatch
import pathlib
import sys
import tomllib

REQUIRED_GROUPS = ("lk_*", "wr_*", "rst_n", "sv_*")


def load_config(path):
    config = tomllib.loads(pathlib.Path(path).read_text())
    ports = list(config.get("timing", {}).get("port", []))
    clocks = list(config.get("timing", {}).get("clock", []))
    if "include" in config:
        included = tomllib.loads(pathlib.Path(config["include"]).read_text())
        ports = list(included.get("timing", {}).get("port", [])) + ports
        clocks = list(included.get("timing", {}).get("clock", [])) + clocks
    return ports, clocks


def names(entry):
    value = entry.get("name", [])
    return [value] if isinstance(value, str) else value


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def port_budget(ports, port, key, mode):
    """The first entry that names the port and gives the key: (pattern, least, most) in ps."""
    for entry in ports:
        if key not in entry or not applies(entry, mode):
            continue
        for pattern in names(entry):
            if fnmatch.fnmatchcase(port, pattern):
                least, most = entry[key]
                return pattern, least * 1000.0, most * 1000.0
    return None


def uncertainty(clocks, mode):
    for entry in clocks:
        if "clk" in names(entry) and applies(entry, mode) and "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return hold * 1000.0, setup * 1000.0
    return None


class Session:
    def __init__(self, folder):
        self.folder = pathlib.Path(folder)
        self.problems = []
        self.records = []
        status = self.folder / "status"
        results = self.folder / "results.txt"
        if not status.exists():
            self.problems.append("was not run")
        elif status.read_text().strip() != "0":
            self.problems.append(f"sta exit {status.read_text().strip()}, see {self.folder}/sta.log")
        if not results.exists():
            self.problems.append("wrote no results")
        else:
            self.records = [line.split("\t") for line in results.read_text().splitlines()]
            if not self.records or self.records[-1] != ["end"]:
                self.problems.append("results end early")
        self.design = self.mode = self.corner = None
        for record in self.first("session"):
            self.design, self.mode, self.corner = record[1:4]
        if self.design is None:
            self.problems.append("results name no session")

    def all(self, kind):
        return [record for record in self.records if record[0] == kind]

    def first(self, kind):
        return self.all(kind)[:1]

    @property
    def label(self):
        return f"{self.design} {self.mode} {self.corner}"


def number(text):
    return None if text == "-" else float(text)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join("  " + line for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the slice's signoff configuration")
    parser.add_argument("--allowed", type=int, required=True,
                        help="nets with loads that may lack parasitics in each session")
    parser.add_argument("sessions", nargs="+", help="session folders")
    arguments = parser.parse_args()

    failures = []
    ports, clocks = load_config(arguments.config)
    sessions = [Session(folder) for folder in arguments.sessions]
    for session in sessions:
        for problem in session.problems:
            failures.append(f"{session.folder}: {problem}")
    sessions = [session for session in sessions if session.design]
    flat = [session for session in sessions if session.design == "pce_top"]
    alone = {(session.mode, session.corner): session
             for session in sessions if session.design == "pce_slice"}
    known = {"session", "annotation_found", "annotation", "slack", "path_setup", "path_hold",
             "internal", "mean", "reference", "period", "port", "end"}
    known |= {f"boundary_{direction}_{check}" for direction in ("in", "out")
              for check in ("setup", "hold")}
    for session in sessions:
        for record in session.records:
            if record[0] not in known:
                failures.append(f"{session.label}: unparsed record {record[0]}")

    # Slack and annotation
    rows = []
    for session in sessions:
        slack = {record[1]: record[2:5] for record in session.all("slack")}
        annotation = session.first("annotation")
        if set(slack) != {"setup", "hold"} or not annotation:
            failures.append(f"{session.label}: slack or annotation missing")
            continue
        unannotated, partial, unloaded = (int(value) for value in annotation[0][1:4])
        rows.append([session.design, session.mode, session.corner, *slack["setup"], *slack["hold"],
                     unannotated, partial, unloaded])
        if unannotated + partial > arguments.allowed:
            failures.append(f"{session.label}: {unannotated} nets without parasitics and {partial} "
                            f"partly annotated, {arguments.allowed} allowed")
        if session.design != "pce_top":
            continue
        for check in ("setup", "hold"):
            if float(slack[check][0]) < 0:
                failures.append(f"{session.label}: {check} WNS {slack[check][0]} ps, "
                                f"TNS {slack[check][1]} ps, {slack[check][2]} endpoints")
    print("Slack (ps) and annotation")
    print(table(rows, ["design", "mode", "corner", "setup WNS", "TNS", "fails", "hold WNS", "TNS",
                       "fails", "no RC", "partial", "no load"]))
    print("  The slice alone is timed with its own SDC for the comparison below and is not judged here.")

    # Worst paths
    for session in flat:
        print(f"\nWorst paths, {session.mode} {session.corner}")
        rows = []
        for kind in ("path_setup", "path_hold", "boundary_in_setup", "boundary_out_setup",
                     "boundary_in_hold", "boundary_out_hold"):
            found = session.all(kind)
            if not found:
                failures.append(f"{session.label}: no {kind.replace('_', ' ')} section")
            rows += [[kind.replace("path_", "").replace("_", " "), *record[1:4]] for record in found[:3]]
        print(table(rows, ["paths", "slack", "from", "to"]))

    # Port budgets
    for session in flat:
        mode_uncertainty = uncertainty(clocks, session.mode)
        means = {record[1]: float(record[2]) for record in session.all("mean")}
        periods = {record[1]: float(record[2]) for record in session.all("period")}
        if mode_uncertainty is None or "clk" not in periods:
            failures.append(f"{session.label}: no clock uncertainty or period for clk")
            continue
        hold_uncertainty, setup_uncertainty = mode_uncertainty
        worst = {}
        for record in session.all("port"):
            instance, port, direction = record[1:4]
            late, early = number(record[4]), number(record[5])
            budget = port_budget(ports, port, "input_ns" if direction == "in" else "output_ns",
                                 session.mode)
            if budget is None:
                continue
            pattern, least, most = budget
            if direction == "in":
                measured = {"late": late, "early": early}
                margins = {"late": None if late is None else most - late,
                           "early": None if early is None else early - least}
                limits = {"late": most, "early": least}
            else:
                # the time outside the slice that the top's capture needs, after the slice's pin
                setup_need = None if late is None else periods["clk"] - setup_uncertainty - late
                hold_need = None if early is None else early - hold_uncertainty
                measured = {"late": setup_need, "early": hold_need}
                margins = {"late": None if setup_need is None else most - setup_need,
                           "early": None if hold_need is None else -least - hold_need}
                limits = {"late": most, "early": -least}
            for side in ("late", "early"):
                if margins[side] is None:
                    continue
                key = (instance, pattern, side)
                if key not in worst or margins[side] < worst[key][2]:
                    worst[key] = (port, measured[side], margins[side], limits[side], direction)
        instances = sorted({record[1] for record in session.all("port")})
        if len(instances) != 8:
            failures.append(f"{session.label}: port records for {len(instances)} instances, not 8")
        print(f"\nPort budgets, {session.mode} {session.corner} (ps from the instance's mean clk arrival;"
              f" mean {', '.join(f'{name} {value:.1f}' for name, value in sorted(means.items()))})")
        rows = []
        patterns = sorted({key[1] for key in worst})
        for instance in instances:
            for pattern in patterns:
                for side in ("late", "early"):
                    if (instance, pattern, side) not in worst:
                        if pattern in REQUIRED_GROUPS:
                            failures.append(f"{session.label}: {instance} {pattern} has no timed "
                                            f"{side} path")
                        continue
                    port, measured, margin, limit, direction = worst[(instance, pattern, side)]
                    if direction == "in":
                        what = "arrives by" if side == "late" else "arrives from"
                    else:
                        what = "outside setup" if side == "late" else "outside hold"
                    rows.append([instance, pattern, what, f"{measured:.1f}", f"{limit + 0.0:.0f}",
                                 f"{margin:.1f}", port])
                    if margin < 0:
                        failures.append(f"{session.label}: {instance} {port} {what} {measured:.1f} "
                                        f"ps against {limit + 0.0:.0f} ps")
        for instance in instances:
            for pattern in REQUIRED_GROUPS:
                if not any((instance, pattern, side) in worst for side in ("late", "early")):
                    failures.append(f"{session.label}: {instance} {pattern} has no timed path")
        print(table(rows, ["instance", "group", "measure", "worst", "budget", "margin", "pin"]))
        print("  Inputs: latest and earliest arrival at the cells behind the pin. Outputs: the time that"
              " the top's capture needs after the pin, setup from the slice's launch\n"
              "  edge less the uncertainty, hold as the latest hold requirement less the uncertainty.")
        top_mean = means.get("top")
        for record in session.all("reference"):
            if top_mean is not None and record[3] != "-":
                print(f"  The top's SDC took {record[2]} ({record[3]} ps) as the reference of its own ports;"
                      f" the top's registers alone have a mean of {top_mean:.1f} ps.")

    # Slice internal paths, flat against alone
    for session in flat:
        reference = alone.get((session.mode, session.corner))
        print(f"\nPaths inside the slices, {session.mode} {session.corner} (ps, worst slack and "
              "failing endpoints)")
        if reference is None:
            failures.append(f"{session.label}: no pce_slice session to compare with")
            continue
        own = {record[2]: record[3:6] for record in reference.all("internal") if record[1] == "pce_slice"}
        if set(own) != {"setup", "hold"}:
            failures.append(f"{reference.label}: internal paths missing")
            continue
        rows = [["pce_slice alone", own["setup"][0], own["setup"][2], own["hold"][0], own["hold"][2], ""]]
        inside = {}
        for record in session.all("internal"):
            inside.setdefault(record[1], {})[record[2]] = record[3:6]
        for instance in sorted(inside):
            values = inside[instance]
            if set(values) != {"setup", "hold"}:
                failures.append(f"{session.label}: {instance} internal paths missing")
                continue
            difference = "-"
            if values["hold"][0] != "-" and own["hold"][0] != "-":
                difference = f"{float(values['hold'][0]) - float(own['hold'][0]):+.1f}"
            rows.append([instance, values["setup"][0], values["setup"][2], values["hold"][0],
                         values["hold"][2], difference])
        if len(inside) != 8:
            failures.append(f"{session.label}: internal paths of {len(inside)} instances, not 8")
        print(table(rows, ["slice", "setup", "fails", "hold", "fails", "hold, flat - alone"]))

    # Verdict
    print()
    if failures:
        print("Failures")
        for failure in failures[:60]:
            print(f"  {failure}")
        if len(failures) > 60:
            print(f"  and {len(failures) - 60} more")
        print(f"flat_timing FAIL ({len(failures)} failures)")
        return 1
    print("flat_timing PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, IndexError, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"flat_timing FAIL (unreadable input: {error!r})")
        sys.exit(1)
