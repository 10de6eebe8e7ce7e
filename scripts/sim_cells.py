# ============================================================================
# sim_cells.py  Netlist, cell models and Icarus runs for own simulations
# ============================================================================

import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VTS = ("R", "L", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class SimError(Exception):
    pass


def run_check(name, body):
    """Runs body() and prints exactly one verdict line for the check."""
    try:
        summary = body()
    except SimError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {name}: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"PASS {name}: {summary}")


# ----------------------------------------------------------------------------
# Netlist source
# ----------------------------------------------------------------------------
WRITE_VERILOG = """read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals [lmap term [$master getMTerms] {{ expr {{[$term getSigType] in {{POWER GROUND}} ? [continue] : $term}} }}]
    if {{![llength $signals]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {verilog}
"""


def netlist_source(path, work):
    """The Verilog netlist to simulate. A database is written out first."""
    path = Path(path)
    if not path.is_file():
        raise SimError(f"no netlist {path}")
    if path.suffix != ".odb":
        return path.resolve()

    verilog = (work / f"{path.stem}.v").resolve()
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_VERILOG.format(odb=path.resolve(), verilog=verilog))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                                capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise SimError("openroad is not installed, so the database can't be written out")
    except subprocess.TimeoutExpired:
        raise SimError(f"openroad took more than 600 s to write {verilog}")
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode or not verilog.is_file():
        raise SimError(f"openroad could not write {verilog}, see {work / 'write_netlist.log'}")
    return verilog


def load_netlist(default_work):
    """Reads the netlist named by CHECK_NETLIST. Returns its path, the work folder, the Verilog file and the parse."""
    netlist_path = Path(os.environ.get("CHECK_NETLIST", "build/flow/6_final.v"))
    work = Path(os.environ.get("CHECK_WORK", default_work))
    work.mkdir(parents=True, exist_ok=True)
    netlist_file = netlist_source(netlist_path, work)
    return netlist_path, work, netlist_file, Netlist(netlist_file)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|module|endmodule)\b")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def plain_name(name):
    """Drops Verilog and Tcl escapes, so that netlist and report names compare."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


class Netlist:
    """Top module of a flat netlist: instances, their pins and the nets."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = re.sub(r"//[^\n]*", "", statement)
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                if declaration.group(1) in ("input", "output", "inout"):
                    self._port(declaration.group(1), statement)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases.setdefault(plain_name(assign.group(2)), []).append(plain_name(assign.group(1)))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                master, name = instance.group(1), plain_name(instance.group(2))
                pins = {pin: plain_name(net) for pin, net in PIN.findall(instance.group(3))}
                self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _port(self, direction, statement):
        body = statement.split(None, 1)[1]
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body, re.S)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            bits = range(min(high, low), max(high, low) + 1)
            for name in names.split(","):
                for bit in bits:
                    self.ports[f"{plain_name(name)}[{bit}]"] = direction
        else:
            for name in body.split(","):
                self.ports[plain_name(name)] = direction

    def masters(self):
        return {master for master, _ in self.instances.values()}


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def reconnect(text, instance, pin, net):
    """Puts net (Verilog text) on pin of instance. Returns the new text and the old net."""
    head = re.search(rf"^\s*\w+\s+{re.escape(verilog_name(instance))}\s*\(", text, re.M)
    if not head:
        raise SimError(f"no instance {instance} in the netlist text")
    end = text.index(";", head.end())
    body = text[head.end():end]
    connection = re.search(rf"\.{pin}\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", body)
    if not connection:
        raise SimError(f"{instance} has no pin {pin} in the netlist text")
    if net.startswith("\\"):
        net += " "
    start = head.end() + connection.start(1)
    stop = head.end() + connection.end(1)
    return text[:start] + net + text[stop:], connection.group(1)


def buffer_kind(master):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if re.match(r"(BUF|HB\d)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
# Flop and latch outputs get 10 ps, so that a register clocked a few delta
# cycles after its neighbour in the tree still samples the old value.
STATE_OUTPUT = re.compile(r"^(\s*)buf \((QN?, int_fwire_IQN?)\);", re.M)
# Timing checks are of no use at zero delay, and Icarus refuses some of them.
# The delayed copies of the inputs that the checks would drive are tied to
# the inputs themselves.
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")


def kit_model_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SimError("FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = Path(home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        raise SimError(f"no cell models in {folder}")
    return folder


def write_cell_library(out_file):
    """Writes every kit cell in every Vt, from the RVT models. Returns the cell names."""
    folder = kit_model_dir()
    primitives, modules = {}, []
    for group in GROUPS:
        files = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(files) != 1:
            raise SimError(f"expected one {group} model in {folder}, found {len(files)}")
        text = files[0].read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                module = SPECIFY.sub("", match.group(0))
                ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(DELAYED.findall(module))))
                module = re.sub(r"^(\s*endmodule)", ties + r"\1", module, flags=re.M)
                modules.append(STATE_OUTPUT.sub(r"\1buf #0.01 (\2);", module))
    if not modules:
        raise SimError(f"no cell modules read from {folder}")

    lines = ["// Generated by scripts/sim_cells.py from the kit's RVT models", "`timescale 1ns/10ps"]
    lines += primitives.values()
    names = set()
    for vt in VTS:
        for module in modules:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module)
            names.add(BLOCK.match(renamed).group(2))
            lines.append(renamed)
    Path(out_file).write_text("\n".join(lines) + "\n")
    return names


def macro_models(config="signoff/snaefell_iqc.toml"):
    """The SRAM models that sign-off names for the macros, by macro name."""
    with open(ROOT / config, "rb") as handle:
        settings = tomllib.load(handle)
    models = {}
    for macro in settings.get("macro", []):
        for model in macro.get("model", []):
            path = ROOT / model
            if not path.is_file():
                raise SimError(f"macro model {path} is missing")
            models[macro["name"]] = str(path)
    if not models:
        raise SimError(f"{config} names no macro models")
    return models


# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------
def build(work, top, testbench, netlist_file, netlist):
    """Compiles the testbench, netlist, cells and SRAM models into work/top.vvp."""
    cells_file = work / "cells.v"
    cells = write_cell_library(cells_file)
    macros = macro_models()
    missing = sorted(netlist.masters() - cells - set(macros))
    if missing:
        raise SimError(f"{len(missing)} cell types of the netlist have no model: {' '.join(missing[:8])}")

    (work / f"{top}.sv").write_text(testbench)
    image = work / f"{top}.vvp"
    sources = [work / f"{top}.sv", netlist_file, cells_file] + [Path(model) for model in macros.values()]
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(Path(source).resolve()) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except FileNotFoundError:
        raise SimError("iverilog is not installed")
    except subprocess.TimeoutExpired:
        raise SimError("iverilog took more than 1200 s to compile")
    (work / "compile.log").write_text(result.stdout + result.stderr)
    warnings = [line for line in result.stderr.splitlines() if "warning" in line.lower()]
    if warnings:
        print("\n".join(warnings[:10]))
    if result.returncode:
        sys.stdout.write(result.stderr[-3000:])
        raise SimError(f"iverilog could not compile, see {work / 'compile.log'}")
    return image


def simulate(work, image, timeout_s, done_pattern):
    """Runs the image in work and returns its output, the DONE match and the run time."""
    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", image.name], cwd=work, capture_output=True, text=True, timeout=timeout_s)
    except FileNotFoundError:
        raise SimError("vvp is not installed")
    except subprocess.TimeoutExpired:
        raise SimError(f"simulation ran past {timeout_s} s")
    seconds = time.monotonic() - start
    (work / "sim.log").write_text(result.stdout + result.stderr)
    done = re.search(done_pattern, result.stdout, re.M)
    if result.returncode or not done:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SimError(f"simulation did not finish, see {work / 'sim.log'}")
    return result.stdout, done, seconds
