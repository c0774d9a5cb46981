import json
import os
import re
import subprocess
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell"
SRAMS = KIT / "sg13g2_sram"
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


class CannotRun(Exception):
    pass


def run(command, log, timeout, cwd=None):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd,
                              env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} took over {timeout} s")
    Path(log).write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        raise CannotRun(f"{command[0]} stopped with status {done.returncode}, see {log}")
    return done.stdout


def design_files(design):
    path = Path(design)
    if not path.is_file():
        raise CannotRun(f"{design} does not exist")
    files = json.loads(path.read_text())["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise CannotRun(f"{missing[0]} does not exist")
    return files


def icarus_rejects(files, top, out):
    """Icarus's own messages on the RTL, or an empty list when it compiles"""
    done = subprocess.run(["iverilog", "-g2012", "-o", str(out / "rtl_direct.vvp"), "-s", top, "-DFUNCTIONAL",
                           *files, *sram_models(), str(CELLS / "verilog" / "sg13g2_stdcell.v"),
                           str(CELLS / "verilog" / "sg13g2_udp.v")], capture_output=True, text=True, timeout=300)
    if done.returncode == 0:
        return []
    return [line for line in (done.stdout + done.stderr).splitlines() 
            if ("error" in line or "sorry" in line) and "ifnone" not in line][:5]


def elaborate(files, top, out, timeout=600):
    """the RTL as Yosys elaborates it, before any optimisation, hierarchy kept, as Verilog that Icarus reads"""
    script = out / "elaborate.ys"
    libs = [CELLS / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"] + [SRAMS / "lib" / f"{name}_typ_1p20V_25C.lib" for name in MACROS]
    for lib in libs:
        if not lib.is_file():
            raise CannotRun(f"{lib} does not exist")
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [f"read_slang --keep-hierarchy --ignore-assertions --top {top} {' '.join(files)}", f"hierarchy -top {top}",
              "proc", "opt_clean", f"write_verilog -noattr {out / (top + '_elaborated.v')}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(out / "elaborate.log"), "-s", str(script)], out / "elaborate.stdout", timeout)
    return out / f"{top}_elaborated.v"


def sram_models():
    models = [SRAMS / "verilog" / f"{name}.v" for name in MACROS] + [SRAMS / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for model in models:
        if not model.is_file():
            raise CannotRun(f"{model} does not exist")
    return [str(model) for model in models]


def cell_models(out):
    """the kit's cell models, with 0.1 ns on the Q and Q_N of every flip-flop and latch"""
    # The kit's models switch Q in the same time step as the clock, so a flop behind a deeper branch of the clock
    # tree would take the new value. The run-time copy gives the outputs of sequential cells a delay.
    source = CELLS / "verilog" / "sg13g2_stdcell.v"
    if not source.is_file():
        raise CannotRun(f"{source} does not exist")
    text = source.read_text()
    delayed = re.sub(r"(module sg13g2_(?:s?dfrbp|dll|dlh|sdfbbp)\w*.*?)endmodule",
                     lambda match: re.sub(r"\b(buf|not) \((Q(?:_N)?),", r"\1 #0.1 (\2,", match[1]) + "endmodule",
                     text, flags=re.S)
    if delayed.count("#0.1") < 10:
        raise CannotRun(f"the flip-flop outputs of {source} are not where they were expected")
    copy = out / "sg13g2_stdcell_delayed.v"
    copy.write_text(delayed)
    return [str(copy), str(CELLS / "verilog" / "sg13g2_udp.v")]
