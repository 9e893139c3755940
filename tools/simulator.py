import os
import re
import subprocess

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def kit_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)


def seq_models():
    path = os.path.join(kit_dir(), "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(path):
        raise FileNotFoundError(f"no cell models {path}")
    return [path]


# The kit models the R cells only. The L and SL cells share their function, so copies of the
# R modules under the other names go into the scratch folder; the primitives stay in the R file.
def netlist_models(scratch):
    os.makedirs(scratch, exist_ok=True)
    files = []
    for name in KIT_FILES:
        path = os.path.join(kit_dir(), name)
        if not os.path.exists(path):
            raise FileNotFoundError(f"no cell models {path}")
        files.append(path)
        with open(path) as handle:
            text = handle.read()
        modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        for vt in ("L", "SL"):
            copy = os.path.join(scratch, name.replace(".v", f"_{vt}.v"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", modules))
            files.append(copy)
    return files


# Four-state simulation of one testbench top; the log holds everything that it prints.
def run(top, files, out, plusargs=(), threads=4, timeout=600):
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log_path = os.path.join(out, "log.txt")
    command = ["poppy", "sim", "-f", file_list, "--top", top, "-nospecify", "--timescale", "1ns/1ps",
               "--threads", str(threads), "--cache", os.path.join(out, "cache"), *plusargs]
    with open(log_path, "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    with open(log_path) as log:
        return done.returncode, log.read(), log_path
