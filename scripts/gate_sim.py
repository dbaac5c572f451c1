import glob
import os
import re
import shlex
import subprocess


def kit_setting(kit_tcl, name):
    with open(kit_tcl) as handle:
        for line in handle:
            match = re.match(rf"set {name} (.*)$", line.strip())
            if match:
                value = match.group(1)
                if value.startswith("{"):
                    value = value[1:-1]
                return value.split()
    raise ValueError(f"{kit_tcl} sets no {name}")


# The kit's cell models need their primitives, and its SRAM models need their
# behavioural cores and FUNCTIONAL defined, which the simulator options give.
def cell_models(kit_tcl):
    cells = kit_setting(kit_tcl, "kit_cell_verilog")
    macros = kit_setting(kit_tcl, "kit_macro_verilog")
    folders = sorted({os.path.dirname(path) for path in cells})
    primitives = [path for folder in folders for path in sorted(glob.glob(f"{folder}/*udp*.v"))]
    folders = sorted({os.path.dirname(path) for path in macros})
    cores = [path for folder in folders for path in sorted(glob.glob(f"{folder}/*_core_behavioral_bm_bist*.v"))]
    files = primitives + cells + macros + cores
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or not primitives or not cores:
        raise FileNotFoundError(f"cell models missing: {missing or 'primitives or SRAM cores'}")
    return files


def simulate(simulator, files, top, plusargs, log_path):
    command = shlex.split(simulator) + files + ["--top", top] + plusargs
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()[1:]
    return result.returncode, lines
