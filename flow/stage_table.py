#!/usr/bin/env python3
import argparse
import re
import statistics


def read_stage(path):
    slacks = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["endpoint", "slack_ps", "startpoint"]:
            raise SystemExit(f"{path}: not a stage slack file")
        for line in stream:
            endpoint, slack, startpoint = line.rstrip("\n").split("\t")[:3]
            keep(slacks, endpoint, float(slack), startpoint)
    return slacks


# sign-off writes one line per setup endpoint and clock, in ns
def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                keep(slacks, fields[5], float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        raise SystemExit(f"{path}: no setup slacks")
    return slacks


def keep(slacks, endpoint, slack, startpoint):
    endpoint = endpoint.replace("\\", "")
    startpoint = startpoint.replace("\\", "")
    if endpoint not in slacks or slack < slacks[endpoint][0]:
        slacks[endpoint] = (slack, startpoint)


# register pins lose their pin, Yosys cell suffix and bit index; inner
# indices become [*], so that the eight engines or 64 store rows are one family
def family(name):
    if "/" not in name:
        return re.sub(r"\[\d+\]$", "", name) + " (port)"
    name = name.rsplit("/", 1)[0]
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def figure(value):
    if value is None:
        return ""
    return "0.0" if round(value, 1) == 0 else f"{value:.1f}"


def literal(name):
    if name.endswith(" (port)"):
        return f"``{name[:-7]}`` (port)"
    return f"``{name}``"


def describe(values):
    if not values:
        return None
    return statistics.mean(values), statistics.median(values), max(values)


parser = argparse.ArgumentParser()
parser.add_argument("--stage", action="append", required=True, metavar="LABEL=FILE",
                    help="stage slack file from flow/stage_slack.tcl, in flow order")
parser.add_argument("--signoff", metavar="FILE", help="sign-off's sta.tsv of func at SS")
parser.add_argument("--compare", action="append", default=[], metavar="LABEL=FILE",
                    help="another reading of the last stage, compared with it and left out of the losses")
parser.add_argument("--count", type=int, default=200)
parser.add_argument("--focus", type=int, default=100)
parser.add_argument("--out", required=True)
parser.add_argument("--rst", help="reStructuredText tables for the run record")
parser.add_argument("--rst-rows", type=int, default=25)
arguments = parser.parse_args()

labels = []
stages = {}
for item in arguments.stage:
    label, path = item.split("=", 1)
    labels.append(label)
    stages[label] = read_stage(path)
if arguments.signoff:
    labels.append("signoff")
    stages["signoff"] = read_signoff(arguments.signoff)
chain = list(labels)
final = chain[-1]
for item in arguments.compare:
    label, path = item.split("=", 1)
    labels.append(label)
    stages[label] = read_stage(path)

# rank by the last reading and join the others by endpoint name
ranked = sorted(stages[final].items(), key=lambda item: item[1][0])
worst = ranked[:arguments.count]
rows = []
for endpoint, (slack, startpoint) in worst:
    slacks = {label: stages[label][endpoint][0] if endpoint in stages[label] else None for label in labels}
    rows.append({"endpoint": endpoint, "startpoint": startpoint, "family": family(startpoint), "slack": slacks})
joined = sum(1 for row in rows if all(value is not None for value in row["slack"].values()))
same_start = 0
for row in rows:
    starts = [stages[label][row["endpoint"]][1] for label in labels if row["endpoint"] in stages[label]]
    if len(starts) == len(labels) and set(starts) == {row["startpoint"]}:
        same_start += 1

# loss from each stage to the next, positive where margin is lost
steps = [(chain[i], chain[i + 1]) for i in range(len(chain) - 1)] + [(chain[0], chain[-1])]


def loss(row, step):
    before, after = row["slack"][step[0]], row["slack"][step[1]]
    return None if before is None or after is None else before - after


def summary(selected):
    lines = []
    for step in steps:
        values = [loss(row, step) for row in selected]
        values = [value for value in values if value is not None]
        lines.append((step, len(values), describe(values)))
    return lines


summaries = {arguments.count: summary(rows), arguments.focus: summary(rows[:arguments.focus])}

families = {}
for row in rows:
    families.setdefault(row["family"], []).append(row)
family_lines = []
for name, members in families.items():
    per_step = []
    for step in steps:
        values = [loss(row, step) for row in members]
        values = [value for value in values if value is not None]
        per_step.append(statistics.mean(values) if values else None)
    ends = {}
    for row in members:
        ends[family(row["endpoint"])] = ends.get(family(row["endpoint"]), 0) + 1
    ends = sorted(ends, key=lambda end: -ends[end])
    family_lines.append((name, len(members), min(row["slack"][final] for row in members), per_step, ends))
family_lines.sort(key=lambda line: (-line[1], line[2]))

# the other readings of the last stage against it
agreements = []
for label in labels[len(chain):]:
    differences = [row["slack"][label] - row["slack"][final] for row in rows if row["slack"][label] is not None]
    if differences:
        agreements.append((label, len(differences), max(abs(value) for value in differences)))
    else:
        agreements.append((label, 0, None))


with open(arguments.out, "w") as out:
    step_names = [f"{a}>{b}" for a, b in steps]
    out.write(f"{len(rows)} worst setup endpoints at {final}, {joined} joined across all {len(labels)} readings\n")
    out.write(f"slack at {final} from {rows[0]['slack'][final]:.1f} to {rows[-1]['slack'][final]:.1f} ps, "
              f"{rows[min(arguments.focus, len(rows)) - 1]['slack'][final]:.1f} ps at rank {min(arguments.focus, len(rows))}\n")
    out.write(f"{same_start} of {len(rows)} start from the same startpoint in every reading\n")
    for label, number, largest in agreements:
        if number:
            out.write(f"{label} against {final} over {number} endpoints: largest difference {largest:.3f} ps\n")
        else:
            out.write(f"{label}: none of the endpoints found\n")
    out.write("\n")

    for count, lines in summaries.items():
        out.write(f"loss per step over the {count} worst (ps)\n")
        out.write(f"{'step':<24}{'joined':>8}{'mean':>9}{'median':>9}{'largest':>9}\n")
        for step, number, stats in lines:
            mean, median, largest = stats if stats else (None, None, None)
            out.write(f"{step[0] + '>' + step[1]:<24}{number:>8}{figure(mean):>9}{figure(median):>9}{figure(largest):>9}\n")
        out.write("\n")

    out.write("startpoint families (mean loss per step, ps)\n")
    out.write(f"{'family':<44}{'count':>6}{'worst':>9}" + "".join(f"{name:>20}" for name in step_names) + "\n")
    for name, number, least, per_step, ends in family_lines:
        out.write(f"{name:<44}{number:>6}{least:>9.1f}" + "".join(f"{figure(value):>20}" for value in per_step)
                  + "   " + ", ".join(ends) + "\n")
    out.write("\n")

    out.write("\t".join(["rank", "endpoint", "startpoint"] + labels + step_names) + "\n")
    for rank, row in enumerate(rows, 1):
        cells = [str(rank), row["endpoint"], row["startpoint"]]
        cells += [figure(row["slack"][label]) for label in labels]
        cells += [figure(loss(row, step)) for step in steps]
        out.write("\t".join(cells) + "\n")


def list_table(out, header, body):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for line in [header] + body:
        out.write(f"   * - {line[0]}\n")
        for cell in line[1:]:
            out.write(f"     - {cell}\n" if cell != "" else "     -\n")
    out.write("\n")


if arguments.rst:
    with open(arguments.rst, "w") as out:
        body = []
        for index, step in enumerate(steps):
            line = [f"{step[0]} to {step[1]}"]
            for lines in summaries.values():
                stats = lines[index][2]
                line += [figure(value) for value in stats] if stats else ["", "", ""]
            body.append(line)
        header = ["step"] + [f"{word} ({count})" for count in summaries for word in ("mean", "median", "largest")]
        list_table(out, header, body)

        body = []
        for rank, row in enumerate(rows[:arguments.rst_rows], 1):
            body.append([rank, literal(short(row["endpoint"])), literal(short(row["startpoint"]))]
                        + [figure(row["slack"][label]) for label in chain])
        list_table(out, ["rank", "endpoint", "startpoint"] + chain, body)

        body = []
        for name, number, least, per_step, ends in family_lines:
            body.append([literal(name), ", ".join(literal(end) for end in ends), number, figure(least)]
                        + [figure(value) for value in per_step])
        list_table(out, ["startpoint family", "endpoint families", "endpoints", "worst"]
                   + [f"{a} to {b}" for a, b in steps], body)
