#!/usr/bin/env python3
# ============================================================================
# prove_gate_pairs.py  SAT proof that clock gate copies share their enables
# ============================================================================
#
# python3 scripts/prove_gate_pairs.py NETLIST PAIRS WORK
#
# PAIRS lists, one a line, a copy, its gate, the pin and the two nets that
# scripts/write_netlist.tcl could not show to carry the same signal by
# structure alone (repair can rebuild an enable with other cells). Each pair
# of nets is proved equal in Yosys on NETLIST, the netlist before the fold,
# with the kit's cell functions read from Liberty. Registers, latches, clock
# gates and macros are taken out first, so that their outputs are free: a
# pair that is equal for every value of them is equal in every state.
# Exits 0 only when every pair is proved; no pair at all also passes.

import os
import pathlib
import re
import subprocess
import sys

LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{}_c2_bm_bist_slow_1p08V_125C.lib"
STUBS = """(* blackbox *) module sg13g2_slgcp_1(input GATE, input SCE, input CLK, output GCLK); endmodule
(* blackbox *) module sg13g2_lgcp_1(input GATE, input CLK, output GCLK); endmodule
"""


def fail(message):
    print("prove_gate_pairs: FAIL " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: prove_gate_pairs.py NETLIST PAIRS WORK")
    netlist, pairs_path, work = (pathlib.Path(arg).resolve() for arg in sys.argv[1:])
    if not pairs_path.exists():
        fail("missing %s" % pairs_path)
    pairs = []
    for line in pairs_path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            fail("unread line of %s: %s" % (pairs_path, line))
        pairs.append(fields)
    if not pairs:
        print("prove_gate_pairs: PASS no pair to prove")
        return 0
    if not netlist.exists():
        fail("missing %s" % netlist)
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set")

    work.mkdir(parents=True, exist_ok=True)
    (work / "stubs.v").write_text(STUBS)
    script = [
        "read_liberty -ignore_miss_func %s/%s" % (flow_home, LIB),
        "read_liberty -lib %s/%s" % (pdk_root, SRAM.format("64x64")),
        "read_liberty -lib %s/%s" % (pdk_root, SRAM.format("256x64")),
        "read_verilog %s" % (work / "stubs.v"),
        "read_verilog %s" % netlist,
        "hierarchy -top twfd",
        "flatten",
        "delete t:$_*FF*_ t:$_DLATCH*_ t:$_SR_* t:sg13g2_slgcp_1 t:sg13g2_lgcp_1 t:RM_*",
    ]
    report = work / "sat.txt"
    for index, (copy, gate, pin, copy_net, gate_net) in enumerate(pairs):
        for net in (copy_net, gate_net):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
                fail("net %s of %s is not a plain name" % (net, copy))
        script.append("tee %s %s sat -prove %s %s" % ("-o" if index == 0 else "-a", report, copy_net, gate_net))
    (work / "prove.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-s", str(work / "prove.ys")], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    (work / "yosys.log").write_text(run.stdout)
    if run.returncode != 0 or not report.exists():
        fail("yosys ended with status %d (%s)" % (run.returncode, work / "yosys.log"))
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", report.read_text())
    if len(verdicts) != len(pairs):
        fail("%d proof results for %d pairs" % (len(verdicts), len(pairs)))
    failures = 0
    for (copy, gate, pin, copy_net, gate_net), verdict in zip(pairs, verdicts):
        proved = verdict.endswith("SUCCESS")
        print("prove_gate_pairs: %s %s %s (%s) against %s (%s)" % (
            "PASS" if proved else "FAIL", copy, pin, copy_net, gate, gate_net))
        failures += 0 if proved else 1
    if failures:
        fail("%d of %d pairs differ" % (failures, len(pairs)))
    print("prove_gate_pairs: PASS %d pairs proved equal" % len(pairs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
