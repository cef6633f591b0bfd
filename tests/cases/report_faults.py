#!/usr/bin/env python3
"""Writes small report sets for the self-tests of slack_spread.py and power_groups.py."""

import pathlib
import sys

END_REPORT = """max_delay/setup group clk

                                     Required  Actual
Endpoint                               Delay   Delay   Slack
------------------------------------------------------------
u_a/D (SDFHx1_ASAP7_75t_R)  900.00  850.00   {slack:.2f} (MET)
u_b/D (SDFHx1_ASAP7_75t_R)  900.00  700.00  200.00 (MET)

"""

PATH_REPORT = """Startpoint: u_x
Endpoint: u_a
                                        {slack:.4f}   slack (MET)
"""

TABLE = """instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w
u_a\tSDFHx1_ASAP7_75t_R\t1e-6\t1e-6\t1e-9\t2.001e-6
u_b\tAND2x2_ASAP7_75t_SL\t1e-7\t1e-7\t1e-8\t2.1e-7
"""


def write_spread(folder, kind):
    reports = folder / "reports"
    signoff = folder / "signoff"
    for check, corner, name in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
        (signoff / "timing" / "func" / corner).mkdir(parents=True, exist_ok=True)
        reports.mkdir(parents=True, exist_ok=True)
        (reports / f"flow.func.{check}.rpt").write_text(END_REPORT.format(slack=50.0))
        (reports / f"signoff.func.{check}.rpt").write_text(END_REPORT.format(slack=45.0))
        (signoff / "timing" / "func" / corner / name).write_text(PATH_REPORT.format(slack=0.045))
    if kind == "malformed":
        text = (reports / "flow.func.setup.rpt").read_text()
        (reports / "flow.func.setup.rpt").write_text(text.replace("u_b/D (SDFHx1_ASAP7_75t_R)", "u_b/D SDFHx1"))
    elif kind == "no_signoff_report":
        (signoff / "timing" / "func" / "FF" / "hold.rpt").unlink()
    elif kind == "empty":
        (reports / "signoff.func.hold.rpt").write_text("")


def write_power(folder, kind):
    folder.mkdir(parents=True, exist_ok=True)
    text = TABLE
    if kind == "malformed":
        text = text.replace("2.1e-7", "n/a")
    elif kind == "columns":
        text = text.replace("leakage_w", "leak")
    (folder / "instances.tsv").write_text(text)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("spread", "power"):
        sys.exit("usage: report_faults.py spread|power KIND FOLDER")
    folder = pathlib.Path(sys.argv[3])
    if sys.argv[1] == "spread":
        write_spread(folder, sys.argv[2])
    else:
        write_power(folder, sys.argv[2])


if __name__ == "__main__":
    main()
