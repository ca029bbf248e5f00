#!/usr/bin/env python3
# Launch check on good and broken ring nodes

import json
import os
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCRIPT = ROOT / "scripts" / "check_launch.py"
FINDING = 1
NO_CHECK = 2

# Changes to the mended node: name, text, replacement, exit status, and lines that must be printed. Each text is
# found once in the node, but for a name that is replaced everywhere.
VARIANTS = [
    ("hold enable takes the ring reset",
     "end else if (config_request == config_ack_ring) begin",
     "end else if (ring_rst_n && config_request == config_ack_ring) begin",
     FINDING, ["FINDING: u_cfg_ring.config_hold[7:0]", "u_ring_reset.rst_out_n (ring_rst_n)"]),
    ("hold enable takes the raw ring reset pin",
     "end else if (config_request == config_ack_ring) begin",
     "end else if (rst_ring_n_pin && config_request == config_ack_ring) begin",
     FINDING, ["FINDING: u_cfg_ring.config_hold[7:0]", "reset pin rst_ring_n"]),
    ("hold word reset by the ring reset",
     "if (!powerup_ring_rst_n) begin\n      config_hold <= '0;",
     "if (!ring_rst_n) begin\n      config_hold <= '0;",
     FINDING, ["FINDING: u_cfg_ring.config_hold[7:0]", "u_ring_reset.rst_out_n (ring_rst_n)"]),
    ("acknowledge synchronizer reset by the ring reset",
     "u_config_ack_sync (\n    .clk   (clk_ring),\n    .rst_n (powerup_ring_rst_n),",
     "u_config_ack_sync (\n    .clk   (clk_ring),\n    .rst_n (ring_rst_n),",
     FINDING, ["through the asynchronous reset of u_cfg_ring.config_ack_ring"]),
    ("status data gated by the core reset",
     "status_hold <= status;",
     "status_hold <= status & {8{core_rst_n}};",
     FINDING, ["FINDING: u_cfg_ring.status_hold[7:0]", "u_core_reset.rst_out_n (core_rst_n)"]),
    ("request flop without a reset",
     "config_request <= 1'b0;",
     "config_request <= config_request;",
     FINDING, ["u_cfg_ring.config_request: needs exactly one power-up reset from a synchronizer, has none"]),
    ("held word renamed",
     "config_hold",
     "config_word",
     NO_CHECK, ["register u_cfg_ring.config_hold not found"]),
    ("source that does not parse",
     "endmodule",
     "",
     NO_CHECK, ["yosys failed"]),
]


def description(files):
    return {
        "top": "launch_top",
        "files": ["rtl/sync_2ff.sv", "rtl/reset_sync.sv", *files, "tests/launch/launch_top.sv"],
        "inc": [],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": False}],
    }


def run_check(design, environment):
    run = subprocess.run([sys.executable, str(SCRIPT), str(design)], capture_output=True, text=True, cwd=ROOT,
                         env=dict(os.environ, **environment))
    return run.returncode, run.stdout + run.stderr


def main():
    started = time.monotonic()
    mended = (HERE / "node_mended.sv").read_text()
    cases = [
        ("present node", HERE / "present.json", FINDING,
         ["FINDING: u_cfg_ring.config_hold[7:0] (8 of 8 bits): data or enable reaches u_ring_reset.rst_out_n",
          "FINDING: u_cfg_ring.status_hold[7:0] (8 of 8 bits): data or enable reaches u_core_reset.rst_out_n"], {}),
        ("mended node", HERE / "mended.json", 0, ["PASS: 16 held bits"], {}),
        ("three-engine level", ROOT / "design.json", FINDING,
         ["FINDING: u_cfg_ring.config_hold[115:0]", "FINDING: u_cfg_ring.status_hold[127:0]"], {}),
        ("mended node without yosys", HERE / "mended.json", NO_CHECK, ["yosys not found"],
         {"YOSYS": "launch-no-such-yosys"}),
    ]

    with tempfile.TemporaryDirectory(prefix="launch_test_") as scratch:
        # Write each broken copy of the mended node
        for number, (name, old, new, status, expected) in enumerate(VARIANTS):
            count = mended.count(old)
            if count == 0 or (count > 1 and not old.isidentifier()):
                print(f"launch test: {name}: the text to change is found {count} times in node_mended.sv")
                return 1
            folder = Path(scratch) / f"variant_{number}"
            folder.mkdir()
            (folder / "node.sv").write_text(mended.replace(old, new))
            design = folder / "design.json"
            design.write_text(json.dumps(description([str(folder / "node.sv")]), indent=1) + "\n")
            cases.append((name, design, status, expected, {}))

        # Name a source that is not there
        design = Path(scratch) / "missing.json"
        design.write_text(json.dumps(description([str(Path(scratch) / "no_node.sv")]), indent=1) + "\n")
        cases.append(("missing source", design, NO_CHECK, ["missing input"], {}))

        # Run the cases four at a time and report each in order
        print(f"launch test: {len(cases)} cases", flush=True)
        failed = 0
        with ThreadPoolExecutor(max_workers=4) as pool:
            results = pool.map(lambda case: run_check(case[1], case[4]), cases)
            for (name, design, status, expected, _), (returned, output) in zip(cases, results):
                missing = [text for text in expected if text not in output]
                if returned == status and not missing:
                    print(f"launch test: {name}: exit {returned} as expected", flush=True)
                    continue
                failed += 1
                print(f"launch test: {name}: FAIL, exit {returned} where {status} was expected"
                      + (f", missing '{missing[0]}'" if missing else ""))
                print("  " + "\n  ".join(output.strip().splitlines()), flush=True)

    seconds = time.monotonic() - started
    if failed:
        print(f"launch test: FAIL, {failed} of {len(cases)} cases ({seconds:.0f} s)")
        return 1
    print(f"launch test: PASS, {len(cases)} cases ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
