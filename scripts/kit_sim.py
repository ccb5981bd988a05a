# ==============================================================================
# kit_sim.py: kit simulation models and a checked command runner
# ==============================================================================

import os
import subprocess
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
]
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


class Failure(Exception):
    pass


def sram_models(macro):
    return [os.path.join(SRAM_MODELS, f"{macro}.v"),
            os.path.join(SRAM_MODELS, SRAM_CORES[macro[:13]])]


def run(command, log, timeout, what):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{what} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"{what} did not start: {error}")
    if result.returncode != 0:
        raise Failure(f"{what} exited with {result.returncode}, see {log}")
    return time.time() - start
