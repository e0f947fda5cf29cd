#!/usr/bin/env python3
"""Power of the clock-gated register banks, from a sign-off power run's instance table."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Bank name, register pattern (instance names without the cell suffix), gate pattern
LANE_BANKS = [
    ("elastic buffer entries", r"u_eb\.(array|g_entry\[\d+\]\.entry)\b", r"u_eb\.g_entry\[\d+\]\.u_gate"),
    ("expect queue entries", r"u_cmp\.(queue_(data|mask)|g_queue\[\d+\]\.(data|mask))\b", r"u_cmp\.g_queue\[\d+\]\.u_gate"),
    ("deskew FIFO slots", r"u_deskew\.(slot_(data|compare)|g_slot\[\d+\]\.(word|compare))\b", r"u_deskew\.g_slot\[\d+\]\.u_gate"),
    ("mask registers", r"u_regs\.(cfg_masks|g_mask\[\d+\]\.mask)\b", r"u_regs\.g_mask\[\d+\]\.u_gate"),
    ("seed registers", r"u_regs\.cfg_(drive|expect)_seed\b", r"u_regs\.u_(drive|expect)_seed_gate"),
    ("CTRL, SKP_INTERVAL, EB_LEVELS", r"u_regs\.cfg_(mode|cmp_prbs|loop_program|tx_enable|rx_enable|skp_interval|level_\w+)\b", r"u_regs\.u_ctrl_gate"),
    ("cfg write port", r"u_regs\.write_(addr|data)\b", r"u_regs\.u_write_gate"),
    ("fail FIFO slots", r"u_cmp\.(fail_store|g_store\[\d+\]\.record)\b", r"u_cmp\.g_store\[\d+\]\.u_gate"),
    ("counter middle and high parts", r"u_cmp\.(count_(mid|high)|g_counter\[\d+\]\.(mid|high))\b", r"u_cmp\.g_counter\[\d+\]\.u_upper_gate"),
    ("counter snapshot", r"u_cmp\.snap_(bits|bit_errors|word_errors)\b", r"u_cmp\.u_snap_gate"),
    ("lost-record count", r"u_cmp\.fail_lost\b", r"u_cmp\.u_lost_gate"),
    ("PRBS31 checker history", r"u_cmp\.history\b", r"u_cmp\.u_history_gate"),
    ("PRBS31 fill generators", r"u_seq\.(drive|expect)_prbs_q\b", r"u_seq\.u_(drive|expect)_prbs_gate"),
]

TOP_BANKS = [
    ("program staging", r"u_bank\d\.stage_(data|addr)\b", r"u_bank\d\.u_stage_gate"),
    ("fill write data and address", r"u_fill\.wr_(data|addr)\b", r"u_fill\.u_(data|address)_gate"),
    ("fail log queue", r"u_fail_log\.(queue|g_entry\[\d+\]\.entry)\b", r"u_fail_log\.g_entry\[\d+\]\.u_gate"),
    ("fail log kept and lost counts", r"u_fail_log\.(kept|lost)\b", r"u_fail_log\.u_(kept|lost)_gate"),
    ("fail log drain state", r"u_fail_log\.(drain_total|drain_ptr|after_last)\b", r"u_fail_log\.u_(total|drain|grant)_gate"),
    ("register file request", r"u_regs\.(addr|write|wdata)\b", r"u_regs\.u_request_gate"),
    ("lane copies of cfg_addr, cfg_wdata", r"u_regs\.(cfg_(addr|wdata)|g_copy\[\d+\]\.copy_(addr|wdata))\b", r"u_regs\.g_copy\[\d+\]\.u_gate"),
    ("read data", r"u_regs\.ack_rdata\b", r"u_regs\.u_response_gate"),
    ("lane read data", r"u_regs\.(lane_rdata|g_lane\[\d+\]\.data)\b", r"u_regs\.(u_lane_data_gate|g_lane\[\d+\]\.u_gate)"),
    ("lane status", r"u_regs\.(locked|comparing|loaded|active)\b", r"u_regs\.u_status_gate"),
    ("bond start and IRQ enable", r"u_regs\.(bond_start|irq_enable)\b", r"u_regs\.u_(bond_start|irq_enable)_gate"),
    ("bond counter and status", r"u_bond\.(count|ready_sample|released)\b", r"u_bond\.u_(count|status)_gate"),
]

REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")


def activity_rates(path):
    rates = {}
    if path is None:
        return rates
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = line_form.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise SystemExit(f"FAIL power_banks: no activity in {path}")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a power run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run, for the gates' open share")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--clock-rate", type=float, default=2.1254e9,
                        help="transitions per second of the main clock in the workload")
    args = parser.parse_args()

    banks = LANE_BANKS if args.level == "lane" else TOP_BANKS
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"FAIL power_banks: {args.instances} has no instance table")
    rates = activity_rates(args.activity)

    print(f"{'bank':32s} {'flops':>6s} {'gates':>5s} {'mW':>7s} {'uW/flop':>8s} {'open':>6s}")
    total = 0.0
    for name, register_form, gate_form in banks:
        registers = re.compile(register_form)
        gates = re.compile(gate_form)
        flops = power = 0
        gate_names = []
        for row in rows:
            instance = row["instance"].replace("\\", "")
            if REGISTER.match(row["cell"]) and registers.match(instance.split("$")[0]):
                flops += 1
                power += float(row["total_w"])
            elif row["cell"].startswith("ICG") and gates.match(instance):
                gate_names.append(instance)
                power += float(row["total_w"])
        opens = [rates[g + ".GCLK"] / args.clock_rate for g in gate_names if g + ".GCLK" in rates]
        share = f"{100 * sum(opens) / len(opens):5.1f}%" if opens else "    -"
        per_flop = 1e6 * power / flops if flops else 0.0
        total += power
        print(f"{name:32s} {flops:6d} {len(gate_names):5d} {1e3 * power:7.3f} {per_flop:8.2f} {share:>6s}")
    print(f"{'total':32s} {'':6s} {'':5s} {1e3 * total:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
