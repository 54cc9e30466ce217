"""Bank clock lead of a block: how far each bank's clock runs ahead of the
registers that launch into it, at the fast corner.

Run as: python3 scripts/bank_clock_lead.py REPORT LIMIT_PS

REPORT is a stage's check report from flow/scripts/stage_report.tcl, such as
the ECO's final report on the extracted block (6_final_check.rpt). Each of
the eight banks must have one line, and each must lead by LIMIT_PS at least
(specification, "Budgets"). A missing report, a missing bank, a bank line
that does not parse or a bank named twice fails the check.
"""

import re
import sys

BANKS = 8
LINE = re.compile(
    r"^bank (\S+)\s+clock ahead of its launching registers by "
    r"fast (-?\d+(?:\.\d+)?) ps, slow (-?\d+(?:\.\d+)?) ps \(least at (\S+)\)$"
)


def fail(message):
    print(f"bank-clock-lead: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: bank_clock_lead.py REPORT LIMIT_PS")
    report, limit = sys.argv[1], float(sys.argv[2])
    try:
        with open(report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {report}: {error}")

    leads = {}
    for line in lines:
        if not (line.startswith("bank ") and "clock ahead" in line):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"unparsed line in {report}: {line}")
        bank, fast, _slow, register = match.groups()
        if bank in leads:
            fail(f"bank {bank} named twice in {report}")
        leads[bank] = (float(fast), register)
    if len(leads) != BANKS:
        fail(f"{len(leads)} banks in {report}, expected {BANKS}")

    short = 0
    for bank, (fast, register) in leads.items():
        verdict = "ok" if fast >= limit else "SHORT"
        short += verdict != "ok"
        print(f"bank-clock-lead: {bank:40s} {fast:6.1f} ps ahead of {register} at FF  {verdict}")
    least = min(fast for fast, _ in leads.values())
    if short:
        fail(f"{short} of {BANKS} banks lead by less than {limit:g} ps at FF (least {least:.1f} ps)")
    print(f"bank-clock-lead: PASS every bank leads by {limit:g} ps or more at FF (least {least:.1f} ps)")


if __name__ == "__main__":
    main()
