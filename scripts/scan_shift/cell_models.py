import glob
import os
import re
import subprocess

LIB_DIR = os.environ.get("ASAP7_LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CELL = re.compile(r"\b(\w+_ASAP7_75t_(L|SL|R))\b")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Read Liberty leaves out integrated clock gates, whose behaviour is a statetable. The gate latches
# ENA | SE while CLK is low.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class ModelError(Exception):
    pass


def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            for match in CELL.finditer(handle.read()):
                cells.add((match.group(1), match.group(2)))
    return cells


def liberty_files(flavour):
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_*.lib*")))
        if not found:
            raise ModelError(f"no {group} {FLAVOURS[flavour]} SS Liberty in {LIB_DIR}")
        files.append(found[-1])
    return files


def build(netlists, path):
    cells = used_cells(netlists)
    flavours = sorted({flavour for _, flavour in cells})
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for flavour in flavours
                      for lib in liberty_files(flavour))
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {path}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(path):
        raise ModelError(f"yosys could not write cell models:\n{result.stdout}{result.stderr}")

    with open(path) as handle:
        modelled = set(re.findall(r"^module (\S+?)\s*\(", handle.read(), re.MULTILINE))
    extra = []
    for name, _ in sorted(cells):
        if name in modelled:
            continue
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=name))
        elif PHYSICAL_ONLY.match(name):
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            raise ModelError(f"no model for cell {name}")
    with open(path, "a") as handle:
        handle.write("".join(extra))
    return path
