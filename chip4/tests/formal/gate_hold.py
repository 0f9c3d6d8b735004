#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_hold.py : unit registers hold while a 2.1 gate is shut
# ---------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path.cwd()

# Folder of each unit's own file. The detector of release 2.1 carries its
# notch state at 34 bits where release 2.0's has 24, so its own file is
# proved. The other units are release 2.0's.
UNIT_FOLDERS = {
    "notch_bank":  "chip4/rtl",
    "shifter":     "chip4/rtl",
    "howl_detect": "chip4/release_2_1/rtl",
    "step_unit":   "chip4/rtl",
}

# Sources of each unit besides its own file
UNIT_FILES = {
    "notch_bank":  ["chip4/rtl/pipelined_multiplier.sv"],
    "shifter":     ["chip4/rtl/pipelined_multiplier.sv", "chip4/rtl/sine_rom.sv"],
    "howl_detect": ["chip4/rtl/pipelined_multiplier.sv"],
    "step_unit":   [],
}

# Terms of each unit's enable in the core of release 2.1 besides the
# unit's own clock request and its copy delayed by one cycle
CORE_TERMS = {
    "notch_bank":  ["clear", "start"],
    "shifter":     ["clear", "start"],
    "howl_detect": ["clear", "start"],
    "step_unit":   ["clear", "start", "read_valid"],
}

# Pipeline registers with neither reset nor enable (multiplier stages, and
# the slot, notch and tap numbers that travel beside the products) move on
# in every cycle. In 2.0 they keep moving after a reset or after a clear
# that cuts a product short, where in 2.1 they stop. They are read only
# together with a flag that the reset and the clear do clear, so they are
# held to another rule: whenever such a flag is set, the unit's clock ran
# in every cycle of the value's flight, and 2.1 reads what 2.0 reads.
TRAVELLING = {
    "notch_bank":  ["u_multiplier.", "operand_notch", "partial_notch", "product_notch", "chain_notch"],
    "shifter":     ["u_multiplier."],
    "howl_detect": ["u_multiplier.", "operand_slot", "partial_slot", "product_slot"],
    "step_unit":   ["stream_tap", "square_first", "square_last", "sum_first", "sum_last"],
}

FLIGHTS = {
    "notch_bank":  [("product_kind != 3'd0", 3), ("chain_valid", 4)],
    "shifter":     [("product_kind != 3'd0", 3)],
    "howl_detect": [("product_valid", 3)],
    "step_unit":   [("stream_valid[2]", 3), ("stream_valid[3]", 4), ("sum_power", 6)],
}

# The delay-line SRAM keeps its read word until the next read, and its
# contents are left free.
SRAM_MODEL = """\
module sram_delay (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);
  (* anyseq *) logic [63:0] stored_word;
  always_ff @(posedge clk) begin
    if (enable && read_enable) begin
      read_data <= stored_word;
    end
  end
endmodule
"""


# ===========================================================================
# Sources
# ===========================================================================

def clock_request(unit):
    text = (ROOT / "chip4/release_2_1/rtl" / f"{unit}.sv").read_text()
    match = re.search(r"assign\s+active\s*=\s*(.*?);", text, re.S)
    if not match:
        sys.exit(f"FAIL: no clock request in release 2.1's {unit}")
    return " ".join(match.group(1).split())


# The unit with release 2.1's clock request added as a wire. The unit's
# own concurrent checks are left out, so that none of them narrows the
# inputs.
def unit_source(unit, request):
    text = (ROOT / UNIT_FOLDERS[unit] / f"{unit}.sv").read_text()
    text = re.sub(r"\n\s*assert property\b.*?;", "\n", text, flags=re.S)
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"FAIL: no endmodule in {UNIT_FOLDERS[unit]}/{unit}.sv")
    return text[:end] + f"  wire formal_active;\n  assign formal_active = {request};\n\n" + text[end:]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# ===========================================================================
# Harness
# ===========================================================================

def harness(unit, ports, registers, terms):
    inputs = [(name, port) for name, port in ports.items()
              if port["direction"] == "input" and name not in registers]
    lines = ["module gate_hold (",
             "  " + ",\n  ".join(f"input wire [{len(port['bits']) - 1}:0] {escaped(name)}"
                                 for name, port in inputs),
             ");", ""]
    for index, name in enumerate(registers):
        lines.append(f"  wire [{len(ports[name]['bits']) - 1}:0] r{index};")
    lines += ["  wire formal_active;", ""]

    connections = [f".{escaped(name)}({escaped(name)})" for name, _ in inputs]
    connections += [f".{escaped(name)}(r{index})" for index, name in enumerate(registers)]
    connections.append(".formal_active(formal_active)")
    lines += [f"  {unit}_exposed dut (", "    " + ",\n    ".join(connections), "  );", ""]

    lines += [
        "  // enable of the unit gate",
        "  reg active_q;",
        "  always @(posedge clk or negedge rst_n) begin",
        "    if (!rst_n) active_q <= 1'b0;",
        "    else active_q <= formal_active;",
        "  end",
        "",
        f"  wire enable = {' | '.join(terms)};",
        "",
        "  reg past_valid = 1'b0;",
        "  always @(posedge clk) past_valid <= 1'b1;",
        "  initial assume (!rst_n);",
        "",
        "  // every register holds across a cycle with the gate shut",
        "  always @(posedge clk) begin",
        "    if (past_valid && rst_n && $past(rst_n) && !$past(enable)) begin",
    ]
    for index, name in enumerate(registers):
        if not any(name.startswith(prefix) for prefix in TRAVELLING[unit]):
            lines.append(f"      hold_{index}: assert (r{index} == $past(r{index}));  // {name}")
    lines.append("    end")

    for number, (flag, cycles) in enumerate(FLIGHTS[unit]):
        test = re.sub(r"[A-Za-z_]\w*", lambda word: f"r{registers.index(word.group(0))}"
                      if word.group(0) in registers else word.group(0), flag)
        ran = " && ".join(f"$past(enable, {cycle})" for cycle in range(1, cycles + 1))
        out_of_reset = " && ".join(f"$past(rst_n, {cycle})" for cycle in range(1, cycles + 1))
        lines += [f"    if (past_valid && rst_n && {out_of_reset} && ({test})) begin",
                  f"      flight_{number}: assert ({ran});  // {flag}",
                  "    end"]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


# ===========================================================================
# Proof of one unit
# ===========================================================================

def prove(unit, out, arguments):
    out.mkdir(parents=True, exist_ok=True)
    request = arguments.request or clock_request(unit)
    source = unit_source(unit, request)
    (out / f"{unit}.sv").write_text(source)
    files = [str(ROOT / name) for name in UNIT_FILES[unit]] + [str(out / f"{unit}.sv")]
    if unit == "shifter":
        (out / "sram_delay.sv").write_text(SRAM_MODEL)
        files.insert(0, str(out / "sram_delay.sv"))

    # Every register output becomes a port, and undefined values are free.
    script = "; ".join([
        f"read_slang {' '.join(files)} --top {unit}",
        f"hierarchy -top {unit}", "proc", "flatten", "expose w:formal_active",
        "memory -nomap", "memory_map", "chformal -remove", "opt_clean", "setundef -anyseq",
        "expose -dff", f"rename {unit} {unit}_exposed",
        f"write_rtlil {out}/exposed.il", f"write_json {out}/exposed.json",
    ])
    with open(out / "expose.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode:
            return "FAIL", f"the unit could not be read, see {out}/expose.log"

    module = json.loads((out / "exposed.json").read_text())["modules"][f"{unit}_exposed"]
    ports = module["ports"]
    driven = {bit for cell in module["cells"].values() if "Q" in cell["connections"]
              for bit in cell["connections"]["Q"]}
    registers = sorted(name for name, port in ports.items()
                       if port["direction"] == "output" and name != "formal_active"
                       and any(bit in driven for bit in port["bits"]))
    if not registers:
        return "FAIL", "no register found"

    terms = [term for term in CORE_TERMS[unit] + ["formal_active", "active_q"]
             if term not in arguments.drop]
    (out / "harness.sv").write_text(harness(unit, ports, registers, terms))
    (out / "gate_hold.sby").write_text("\n".join([
        "[options]", "mode prove", f"depth {arguments.depth}", "",
        "[engines]", "smtbmc yices", "",
        "[script]", "read_rtlil exposed.il", "read_verilog -formal harness.sv", "prep -top gate_hold", "",
        "[files]", f"{out}/exposed.il", f"{out}/harness.sv", ""]))

    # A time-out, an undecided induction and a crash all fail.
    try:
        with open(out / "sby.log", "w") as log:
            status = subprocess.run(["sby", "-f", "gate_hold.sby"], cwd=out, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return "FAIL", f"no verdict after {arguments.timeout} s"
    summary = [line.split("] ", 1)[-1] for line in (out / "sby.log").read_text().splitlines()
               if "summary:" in line and ("failed assertion" in line or "successful" in line)]
    bits = sum(len(ports[name]["bits"]) for name in registers)
    enable = " | ".join(terms).replace("formal_active", "active")
    detail = f"{len(registers)} registers, {bits} bits; enable {enable}; " \
             f"active = {request}; " + "; ".join(summary[:2])
    proved = any("successful proof by k-induction" in line for line in summary)
    verdict = {0: "PASS" if proved else "FAIL", 2: "FAIL", 4: "UNDECIDED"}.get(status, "FAIL")
    return verdict, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", action="append", choices=sorted(UNIT_FILES),
                        help="one unit; every unit when left out")
    parser.add_argument("--out", default="build/chip4_release_2_1/gate_hold")
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--drop", action="append", default=[],
                        help="a term left out of the enable (active_q, read_valid, ...)")
    parser.add_argument("--request", help="a clock request in place of release 2.1's")
    arguments = parser.parse_args()
    if not (ROOT / "chip4/release_2_1/rtl").is_dir():
        sys.exit("FAIL: run from the project's root")

    passed = True
    for unit in arguments.unit or sorted(UNIT_FILES):
        verdict, detail = prove(unit, pathlib.Path(arguments.out).resolve() / unit, arguments)
        print(f"{verdict:9s} {unit}: {detail}")
        passed = passed and verdict == "PASS"
    print("GATE HOLD PASS" if passed else "GATE HOLD FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
