"""Runs a testbench in the simulator and reads the verdict that the bench prints."""

import pathlib
import shlex
import subprocess


def run(simulator, top, files, work, name, word, plusargs=(), options="", seed=1, timeout=3600):
    """Returns (passed, text). The run passes only on a clean exit and a last verdict line of PASS."""
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in files if not pathlib.Path(path).is_file()]
    if missing:
        return False, f"cannot run: {', '.join(missing)} missing"
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", top, "--seed", str(seed)]
    command += shlex.split(options) + list(plusargs)
    log = work / f"{name}.log"
    (work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    try:
        with log.open("w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        return False, f"cannot run: {command[0]} not found"
    except subprocess.TimeoutExpired:
        return False, f"timed out after {timeout} s, see {log}"

    verdicts = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith(word + " ")]
    failures = [line for line in verdicts if line.startswith(f"{word} FAIL")]
    if failures:
        return False, f"{failures[0]} (see {log})"
    if status != 0:
        return False, f"the simulator exited with {status}, see {log}"
    if not verdicts or not verdicts[-1].startswith(f"{word} PASS"):
        return False, f"no verdict from the bench, see {log}"
    return True, verdicts[-1]
