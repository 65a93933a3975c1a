"""Runs a testbench in the simulator and reads the closing line that it prints."""

import os
import re
import shlex
import subprocess
from dataclasses import dataclass, field

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sky130_fd_sc_hd/verilog/primitives.v",
    f"{KIT}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
SRAM_MODELS = [
    f"{KIT}/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    f"{KIT}/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
]

# Functional cell models without delays, as the kit gives them
PRELUDE = """`define FUNCTIONAL
`define UNIT_DELAY
"""


@dataclass
class Outcome:
    status: str                    # "passed", "failed" or "not run"
    reason: str = ""
    passed: int = 0
    failed: int = 0
    messages: list = field(default_factory=list)
    log: str = ""


def closing_line(name):
    return re.compile(rf"^{name}: (\d+) passed, (\d+) failed\s*$", re.M)


def run(command, top, sources, folder, name, timeout, defines=None):
    """Compiles and runs 'top' from 'sources' with the command template of
    tools/tools.mk, which takes {top} and {files}."""
    os.makedirs(folder, exist_ok=True)
    prelude = os.path.join(folder, "prelude.v")
    with open(prelude, "w") as handle:
        handle.write(PRELUDE + "".join(f"`define {key} {value}\n" for key, value in (defines or {}).items()))
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return Outcome("not run", f"missing {missing[0]}")
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in [prelude] + sources) + "\n")

    log = os.path.join(folder, "sim.log")
    argv = shlex.split(command.format(top=top, files=file_list))
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        return Outcome("not run", f"no simulator '{argv[0]}'", log=log)
    except subprocess.TimeoutExpired:
        return Outcome("not run", f"no result within {timeout} s", log=log)

    text = open(log, errors="replace").read()
    messages = [line.strip() for line in text.splitlines() if f"{name}: " in line and not closing_line(name).search(line)]
    results = closing_line(name).findall(text)
    if not results:
        return Outcome("not run", f"no closing line (exit {finished.returncode})", messages=messages, log=log)
    passed, failed = map(int, results[-1])
    if failed == 0 and finished.returncode == 0:
        return Outcome("passed", "", passed, failed, messages, log)
    reason = "" if failed else f"exit {finished.returncode}"
    return Outcome("failed", reason, passed, failed, messages, log)


def report(outcome, name, expect_failure, shown=12):
    """Prints the outcome and gives the exit code: 0 when it is as expected,
    1 when the check failed and 2 when it could not run."""
    for line in outcome.messages[:shown]:
        print(f"  {line}")
    if len(outcome.messages) > shown:
        print(f"  ... {len(outcome.messages) - shown} more in {outcome.log}")
    if outcome.status == "not run":
        print(f"{name}: not run, {outcome.reason}" + (f" (see {outcome.log})" if outcome.log else ""))
        return 2
    # The bad input's result is not printed as a closing line of its own,
    # because a log reader would take it for a failing run.
    counts = f"{outcome.passed} passed, {outcome.failed} failed"
    if expect_failure:
        if outcome.status == "failed":
            print(f"{name}: failed on the bad input as expected ({counts})")
            return 0
        print(f"{name}: passed on a bad input ({counts})")
        return 1
    print(f"{name}: {counts}" + (f" ({outcome.reason})" if outcome.reason else ""))
    return 0 if outcome.status == "passed" else 1
