"""Simulation runs of the check bench and their verdicts."""
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")


def bench_path():
    return os.path.join(ROOT, "tb", "xcheck_tb.sv")


def kit_macro_models(sources):
    """The kit's models of every SRAM macro that the sources instantiate, and the
    behavioural cores that those models use."""
    masters = set()
    for path in sources:
        with open(path) as handle:
            masters.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+\\?[\w.$\[\]]+\s*\(", handle.read()))
    models = []
    for master in sorted(masters):
        path = os.path.join(SRAM_MODELS, f"{master}.v")
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no kit model for {master}")
        models.append(path)
    cores = []
    if any("_1P_" in master for master in masters):
        cores.append("RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in master for master in masters):
        cores.append("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return models + [os.path.join(SRAM_MODELS, core) for core in cores]


def run_simulation(command, files, plusargs, out, name, timeout):
    """Run the bench. The command ends with its file-list option, and the list of
    files follows it. Returns the verdict and the log lines: PASS, FAIL, or the
    reason that the run gave no verdict."""
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log_path = os.path.join(out, f"{name}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command + [file_list] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"could not start {command[0]}: {error}\n")
        code = -1
    with open(log_path) as log:
        lines = log.read().splitlines()
    passed = any(line.startswith("XCHECK PASS") for line in lines)
    failed = any(line.startswith("XCHECK FAIL") for line in lines)
    if code is None:
        verdict = f"time-out after {timeout} s"
    elif failed:
        verdict = "FAIL"
    elif passed and code == 0:
        verdict = "PASS"
    elif passed:
        verdict = f"exit {code} after the bench passed"
    else:
        verdict = f"no verdict, exit {code}"
    print(f"{name}: {verdict}, log {log_path}")
    if verdict not in ("PASS", "FAIL"):
        for line in lines[-15:]:
            print(f"  {line}")
    return verdict, lines
