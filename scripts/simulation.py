# Sources and simulator runs shared by the simulation checks

import os
import re
import shlex
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The checks run on the sources of the release under test: OSD_SOURCES names
# a folder with its rtl/ and tb/ (release 1.1's patched copy), else the
# checkout's own, which are release 1.0's.
SOURCES = Path(os.environ.get("OSD_SOURCES") or ROOT).resolve()
KIT_FLAVOURS = ("L", "SL")


class CheckError(Exception):
    pass


def rtl_files(rtl):
    rtl = Path(rtl)
    files = [rtl / "pkg" / "osd_pkg.sv"]
    for folder, suffix in (("lib", "*.sv"), ("macros", "*.v"), ("slice", "*.sv"), ("top", "*.sv")):
        found = sorted((rtl / folder).glob(suffix))
        if not found:
            raise CheckError(f"no {suffix} in {rtl / folder}")
        files += found
    return files


def patched_rtl(patch, work):
    """Copy rtl/ into work and apply the patch there."""
    copy = Path(work) / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(SOURCES / "rtl", copy)
    result = subprocess.run(["patch", "-p2", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copy


def design_files(rtl=None, patch=None, work=None):
    if patch:
        rtl = patched_rtl(patch, work)
    files = rtl_files(rtl or SOURCES / "rtl")
    return files + [SOURCES / "tb" / "models" / "ICGx1_ASAP7_75t_R.v"]


# Netlists -------------------------------------------------------------------

def kit_model_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        raise CheckError(f"no kit cell models in {folder}")
    return models


def flavour_models(work):
    """The kit ships models of the RVT cells only. The LVT and SLVT cells have
    the same functions, so their models are made by renaming, without the
    primitives, which the RVT files already define."""
    rvt_models = kit_model_folder()
    out = Path(work) / "models"
    out.mkdir(parents=True, exist_ok=True)
    made = []
    for flavour in KIT_FLAVOURS:
        target = out / f"asap7sc7p5t_{flavour}.v"
        text = []
        for model in rvt_models:
            body = model.read_text()
            body = re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.S | re.M)
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
        body = "\n".join(text)
        if not target.exists() or target.read_text() != body:
            target.write_text(body)
        made.append(target)
    return rvt_models + made


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(), re.M))
    return names


def used_cells(netlist):
    return set(re.findall(r"^\s*([A-Za-z_]\w*_ASAP7_75t_[A-Z]+)\s", Path(netlist).read_text(), re.M))


def netlist_files(netlists, work):
    models = flavour_models(work)
    macros = sorted((SOURCES / "rtl" / "macros").glob("*.v"))
    files = models + macros + [Path(n) for n in netlists]
    known = defined_modules(files)
    missing = set()
    for netlist in netlists:
        if not Path(netlist).exists():
            raise CheckError(f"netlist {netlist} is missing")
        missing |= used_cells(netlist) - known
    if missing:
        raise CheckError("no model for cells " + " ".join(sorted(missing)))
    return files


# Runs -----------------------------------------------------------------------

def run(command, files, top, work, timeout, log_name="sim.log", extra=()):
    """Write the file list, fill {files} and {top} into the simulator command
    and run it with the extra words. Returns the exit status and the printed
    lines."""
    if not command or "{files}" not in command or "{top}" not in command:
        raise CheckError("the simulator command is not set, or lacks {files} and {top}")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(f).resolve()}\n" for f in files))
    words = shlex.split(command.format(files=file_list, top=top)) + list(extra)
    log = work / log_name
    log.with_suffix(".cmd").write_text(" ".join(shlex.quote(word) for word in words) + "\n")
    try:
        result = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took more than {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"the simulator {words[0]} is not installed")
    log.write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()
