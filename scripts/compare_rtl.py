#!/usr/bin/env python3
"""usage: scripts/compare_rtl.py REFERENCE_COMMIT OUT_DIR [RTL_FILE ...]

Each RTL_FILE of this tree replaces the reference's own file of that name."""
import json
import os
import re
import shutil
import subprocess
import sys

# outputs compared only while they carry data
QUALIFIED = {
    "gram_data": "gram_ack",
    "resp_data": "resp_valid",
    "resp_last": "resp_valid",
    "resp_tag": "resp_valid",
    "gram_page": "gram_valid",
    "gram_tag": "gram_valid",
}

HANDSHAKES = [
    "u_gram_seq.slot_start", "u_gram_seq.slot_done", "conv_done", "conv_busy", "hold", "page_free",
    "page_busy", "chain_valid", "sum_valid", "bank_write", "bank_read", "resp_rw_select",
    "resp_r_select", "read_valid", "u_job_intake.slot_pending", "u_job_intake.expanded",
    "u_job_intake.job_rejected",
]


def rename_modules(folder, names, suffix):
    for path in sorted(os.listdir(folder)):
        full = os.path.join(folder, path)
        text = open(full).read()
        for name in names:
            text = re.sub(r"\b%s\b" % name, name + suffix, text)
        open(full, "w").write(text)


def wrapper(top_text):
    header = top_text[top_text.index("("):top_text.index(");") + 2]
    body = header.split(")", 1)[1]
    ports = re.findall(r"(input|output)\s*(\[[^\]]+\])?\s*(\w+)", body)
    lines = ["module burgee_smg #(parameter PE_COUNT = 5) " + body]
    for direction, width, name in ports:
        if direction == "output":
            lines.append("  wire %s reference_%s;" % (width, name))

    def instance(module, label, prefix):
        pins = [".%s(%s)" % (name, prefix + name if direction == "output" and prefix else name)
                for direction, width, name in ports]
        return "  %s %s (\n    %s\n  );" % (module, label, ",\n    ".join(pins))

    lines.append(instance("burgee_smg_design", "u_design", ""))
    lines.append(instance("burgee_smg_reference", "u_reference", "reference_"))
    lines.append("  integer edges = 0;")
    lines.append("  integer mismatches = 0;")
    lines.append("  always @(negedge clk) begin")
    lines.append("    edges = edges + 1;")
    for direction, width, name in ports:
        if direction != "output":
            continue
        qualifier = QUALIFIED.get(name, "1'b1")
        lines.append("    if ((%s) && %s !== reference_%s) begin" % (qualifier, name, name))
        lines.append("      mismatches = mismatches + 1;")
        lines.append("      if (mismatches < 20) $display(\"COMPARE %%0t %s %%h reference %%h\", $time, %s, reference_%s);"
                     % (name, name, name))
        lines.append("    end")
    for signal in HANDSHAKES:
        lines.append("    if (u_design.%s !== u_reference.%s) begin" % (signal, signal))
        lines.append("      mismatches = mismatches + 1;")
        lines.append("      if (mismatches < 20) $display(\"COMPARE %%0t %s %%h reference %%h\", $time, u_design.%s, u_reference.%s);"
                     % (signal, signal, signal))
        lines.append("    end")
    lines.append("  end")
    lines.append("  final $display(\"COMPARE %0d edges, %0d differences\", edges, mismatches);")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# A carried unit whose ports changed is wired in the reference as this tree wires it. Since
# revision 2.1 the configuration ring counts rejections from job_err itself.
REWIRED = {
    "cfg_ring.v": ("u_cfg_ring", ".reject_count(reject_count)", ".job_err(job_err)"),
}


def rewire(reference_dir, carried):
    top_path = os.path.join(reference_dir, "burgee_smg.v")
    top = open(top_path).read()
    for path in carried:
        if os.path.basename(path) not in REWIRED:
            continue
        instance, old, new = REWIRED[os.path.basename(path)]
        if new.split("(")[0][1:] not in open(path).read():
            continue
        start = top.index(" %s (" % instance)
        end = top.index(");", start)
        block = top[start:end]
        if old not in block:
            sys.exit("compare_rtl: %s has no %s in the reference" % (instance, old))
        top = top[:start] + block.replace(old, new) + top[end:]
    open(top_path, "w").write(top)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    reference, out = sys.argv[1], os.path.abspath(sys.argv[2])
    carried = sys.argv[3:]
    design = json.load(open("design.json"))
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # both designs, with module names of their own
    names = [os.path.splitext(os.path.basename(path))[0] for path in design["files"]]
    design_dir = os.path.join(out, "design")
    reference_dir = os.path.join(out, "reference")
    os.makedirs(design_dir)
    os.makedirs(reference_dir)
    for path in design["files"]:
        shutil.copy(path, design_dir)
    archive = subprocess.run(["git", "archive", reference, "rtl"], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", reference_dir, "--strip-components=1"], input=archive, check=True)
    for path in carried:
        target = os.path.join(reference_dir, os.path.basename(path))
        if not os.path.exists(target):
            sys.exit("compare_rtl: %s has no counterpart in %s" % (path, reference))
        shutil.copy(path, target)
    rewire(reference_dir, carried)
    rename_modules(design_dir, ["burgee_smg"], "_design")
    rename_modules(reference_dir, names, "_reference")
    os.rename(os.path.join(design_dir, "burgee_smg.v"), os.path.join(design_dir, "burgee_smg_design.v"))
    top = open(os.path.join(design_dir, "burgee_smg_design.v")).read()
    open(os.path.join(out, "wrapper.sv"), "w").write(wrapper(top))

    # The macro models give a fixed word for unknown data, because the two-state simulator would
    # give each design its own random value for it.
    models = []
    for path in sorted(os.listdir("tb/models")):
        text = open(os.path.join("tb/models", path)).read().replace("32'bx", "32'hdeadbeef")
        models.append(os.path.join(out, path))
        open(models[-1], "w").write(text)
    # kit cells that the RTL names
    cells = os.path.join(out, "cells.sv")
    open(cells, "w").write(
        "module sky130_fd_sc_hd__mux2_1(input A0, input A1, input S, output X);\n"
        "  assign X = S ? A1 : A0;\n"
        "endmodule\n"
        "module sky130_fd_sc_hd__mux2_2(input A0, input A1, input S, output X);\n"
        "  assign X = S ? A1 : A0;\n"
        "endmodule\n"
        "module sky130_fd_sc_hd__sdlclkp_2(input CLK, input GATE, input SCE, output GCLK);\n"
        "  logic open_state;\n"
        "  always_latch if (!CLK) open_state = GATE | SCE;\n"
        "  assign GCLK = CLK & open_state;\n"
        "endmodule\n")

    sources = [cells] + models
    sources += [os.path.join(design_dir, path) for path in sorted(os.listdir(design_dir))]
    sources += [os.path.join(reference_dir, path) for path in sorted(os.listdir(reference_dir))]
    sources += [os.path.join(out, "wrapper.sv")] + design["bench"]["files"]
    build = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique", "--Mdir", os.path.join(out, "obj"),
             "--binary", "-j", "4", "--top-module", design["bench"]["top"], "-o", "bench"] + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        subprocess.run(build, check=True, stdout=log, stderr=subprocess.STDOUT)

    failed = 0
    for plusargs in design["bench"]["plusargs"]:
        run = subprocess.run([os.path.join(out, "obj", "bench"), "+verilator+seed+1", "+period_ns=13.02"]
                             + plusargs.split(), capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith(("COMPARE", "BENCH"))]
        summary = [line for line in lines if line.endswith("differences")]
        passed = "BENCH PASS" in lines and summary and summary[0].endswith(" 0 differences")
        failed += not passed
        print("%-32s %s" % (plusargs, " | ".join(lines[-3:])))
    carried_note = " with %s carried over" % " ".join(carried) if carried else ""
    print("compare_rtl %s against %s%s" % ("FAILED" if failed else "PASSED", reference, carried_note))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
