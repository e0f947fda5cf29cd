"""Boundary paths of the lanes, flat against the lane's timing models, from the model_compare sessions."""

import argparse
import csv
import math
import os
import sys

# Table rows: figure of the sessions and the check it shows
ROWS = [
    ("rx_input", "setup"),
    ("tx_output", "setup"),
    ("tx_output_hold", "hold"),
    ("into_lane", "setup"),
    ("out_of_lane", "setup"),
    ("tx_output_arrival", "arrival"),
    ("tx_output_crpr", "crpr"),
    ("tx_output_hold_crpr", "crpr"),
]
PICKED = ("into_lane", "out_of_lane")


class SessionError(Exception):
    pass


def read_session(folder, name):
    path = os.path.join(folder, "paths.tsv")
    log = os.path.join(folder, "session.log")
    if not os.path.isfile(path):
        raise SessionError("%s wrote no paths.tsv, see %s" % (name, log))
    with open(log) as reader:
        strangers = sum(1 for line in reader if "STA-1650" in line)
    if strangers:
        raise SessionError("%s: %d nets of the parasitics are not in the netlists, which come from different runs"
                           % (name, strangers))

    figures = {}
    with open(path) as reader:
        for row in csv.DictReader(reader, delimiter="\t"):
            if row["figure"] in figures:
                raise SessionError("%s lists %s twice" % (name, row["figure"]))
            figures[row["figure"]] = row
    for figure, check in ROWS:
        row = figures.get(figure)
        if row is None:
            raise SessionError("%s has no figure %s, see %s" % (name, figure, log))
        if row["check"] != check:
            raise SessionError("%s gives %s as a %s figure, not %s" % (name, figure, row["check"], check))
        try:
            row["value"] = float(row["value_ps"])
        except (TypeError, ValueError):
            raise SessionError("%s has no number for %s: %r" % (name, figure, row["value_ps"]))
        if not math.isfinite(row["value"]):
            raise SessionError("%s has no finite number for %s: %s" % (name, figure, row["value_ps"]))
    return figures


def label_of(sessions, figure, check):
    labels = {session[figure]["label"] for session in sessions}
    if len(labels) != 1:
        raise SessionError("the sessions name %s differently: %s" % (figure, ", ".join(sorted(labels))))
    label = labels.pop()
    if check == "arrival":
        return "arrival, %s" % label
    if check == "crpr":
        return "CRPR credit, %s" % label
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    columns = []
    try:
        for corner, flat, model in arguments.session:
            flat_figures = read_session(flat, "%s flat" % corner)
            model_figures = read_session(model, "%s model" % corner)
            for figure in PICKED:
                if flat_figures[figure]["lane_pin"] != model_figures[figure]["lane_pin"]:
                    raise SessionError("%s: the flat %s path crosses %s, the model's %s" % (
                        corner, figure, flat_figures[figure]["lane_pin"], model_figures[figure]["lane_pin"]))
            columns.append((corner, flat_figures, model_figures))
        sessions = [figures for _, flat_figures, model_figures in columns for figures in (flat_figures, model_figures)]
        labels = [label_of(sessions, figure, check) for figure, check in ROWS]
    except (OSError, SessionError) as error:
        print("FAIL model_compare: %s" % error)
        return 1

    header = ["path (ps)", "check"]
    for corner, _, _ in columns:
        header += ["%s flat" % corner, "%s model" % corner]
    lines = [header]
    for (figure, check), label in zip(ROWS, labels):
        line = [label, check if check in ("setup", "hold") else "-"]
        for _, flat_figures, model_figures in columns:
            line += ["%.1f" % flat_figures[figure]["value"], "%.1f" % model_figures[figure]["value"]]
        lines.append(line)
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    text = []
    for number, line in enumerate(lines):
        cells = [line[0].ljust(widths[0]), line[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(line[2:], widths[2:])]
        text.append("  ".join(cells).rstrip())
        if number == 0:
            text.append("  ".join("-" * width for width in widths))

    # The paths behind the picked rows and the arrival
    text.append("")
    for corner, flat_figures, model_figures in columns:
        for figure in PICKED:
            model_row = model_figures[figure]
            flat_row = flat_figures[figure]
            text.append("%s %s: %s through %s, flat %s to %s, model %s to %s" % (
                corner, figure, model_row["label"], model_row["lane_pin"], flat_row["startpoint"],
                flat_row["endpoint"], model_row["startpoint"], model_row["endpoint"]))
        text.append("%s tx_output_arrival: flat at %s, model at %s" % (
            corner, flat_figures["tx_output_arrival"]["endpoint"], model_figures["tx_output_arrival"]["endpoint"]))

    report = "\n".join(text) + "\n"
    with open(arguments.table, "w") as writer:
        writer.write(report)
    sys.stdout.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
