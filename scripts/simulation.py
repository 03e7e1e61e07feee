# Simulation helpers for the project's checks

import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLAVOURS = ("L", "SL")
PLATFORM = Path(os.environ.get("FLOW_PLATFORM", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                / "platforms/asap7"))


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty file {path}")
    return path


def pending_reason(key):
    result = subprocess.run(["tclsh", "scripts/pending.tcl", key], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def check_name(level):
    # Name of the release's check folders and pending keys
    return os.environ.get("CHECK_NAME") or level


def design_path(level):
    return Path(os.environ.get("CHECK_DESIGN") or f"designs/{level}.json")


def design(level):
    return json.loads(need_file(design_path(level)).read_text())


def source_path(entry):
    # Find a source file in the release's copy of the trees
    # A tree that the copy holds is read from it alone, so that a file
    # missing there is never taken from another release. Other files, such
    # as the macro models, come from the repository.
    path = Path(os.path.expandvars(entry))
    source = os.environ.get("CHECK_SOURCE") or "."
    if path.is_absolute() or Path(source).resolve() == Path(".").resolve():
        return path
    copy = Path(source) / path
    if copy.exists() or (Path(source) / path.parts[0]).is_dir():
        return copy
    return path


def rtl_files(level):
    return [need_file(name) for name in design(level)["files"]]


def package_files(level):
    return [path for path in rtl_files(level) if path.name.endswith("_pkg.sv")]


def final_netlists(level):
    # The top's netlist holds the slice as a block, so the slice's own final
    # netlist supplies its module.
    final = os.environ.get("CHECK_FINAL") or f"build/{level}/12_finish"
    netlists = [need_file(f"{final}.v")]
    if level == "voqs_top":
        netlists.append(need_file("build/voqs_slice/12_finish.v"))
    return netlists


def cell_models(folder):
    # Write the kit's cell models again for the LVT and SLVT names
    # The kit ships behavioural models of the RVT cells only, and the other
    # flavours have the same function. The copies stay outside the project.
    source = PLATFORM / "verilog/stdcell"
    originals = sorted(path for path in source.glob("asap7sc7p5t_*_RVT_*.v"))
    originals.append(source / "empty.v")
    if len(originals) < 6:
        raise CheckError(f"kit cell models not found in {source}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = list(originals)
    for original in originals:
        text = original.read_text()
        for flavour in FLAVOURS:
            copy = folder / original.name.replace("RVT", flavour + "VT").replace("empty", "empty_" + flavour)
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            renamed = re.sub(r"\b_udp_def_(\w+)_\b", rf"_udp_def_\1_{flavour}_", renamed)
            renamed = re.sub(r"\bprimitive\s+(\w+)", rf"primitive \1_{flavour}", renamed)
            for name in re.findall(r"\bprimitive\s+(\w+)", text):
                renamed = re.sub(rf"\b{name}\s*\(", f"{name}_{flavour} (", renamed)
            if not copy.exists() or copy.read_text() != renamed:
                copy.write_text(renamed)
            models.append(copy)
    return models


def macro_models():
    models = sorted(Path("sim/macros").glob("*.v"))
    if not models:
        raise CheckError("no macro models in sim/macros")
    return models


def model_folder():
    return Path(os.environ.get("TMPDIR", "/tmp")) / "voqs_cell_models"


def simulate(name, files, top, seed, plusargs, netlist, folder):
    # Run one simulation and keep its log
    # Returns the exit code and the printed lines.
    template = os.environ.get("SIM_CHECK_RUN", "")
    if "{files}" not in template:
        raise CheckError("SIM_CHECK_RUN is not set; run the check through make")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(files=file_list, top=top, seed=seed).split()
    if netlist:
        command += os.environ.get("SIM_NETLIST_FLAGS", "").split()
    command += plusargs
    log_path = folder / f"{name}.log"
    say(name, f"running {top} {' '.join(plusargs)}, log {log_path}")
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("shift:", "reset:", "bist", "[")) or "FAIL" in line or "PASS" in line \
                    or "rror" in line:
                print(f"  {line.rstrip()}", flush=True)
        code = process.wait()
    say(name, f"simulator exit {code} after {time.time() - start:.0f} s")
    return code, lines

