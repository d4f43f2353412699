"""Running the packer through its command line, in a child process or in this one."""
import contextlib
import io
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "packer_spec"
BUILD = Path(os.environ.get("PACKER_SPEC_BUILD", ROOT / "build" / "packer_spec"))

if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))


def case(name):
    return CASES / name


def workdir(name):
    path = BUILD / re.sub(r"[^A-Za-z0-9_.-]+", "_", name)
    shutil.rmtree(path, ignore_errors=True)
    path.mkdir(parents=True)
    return path


def run(*args):
    """Run the packer in a child process: (status, stdout, stderr)."""
    result = subprocess.run([sys.executable, "-m", "tools.packer", *map(str, args)], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout, result.stderr


def run_here(*args):
    """Same command line through the packer's main(), which saves a Python start per call."""
    from tools.packer.__main__ import main

    out = io.StringIO()
    err = io.StringIO()
    with contextlib.redirect_stdout(out), contextlib.redirect_stderr(err):
        try:
            status = main([str(arg) for arg in args])
        except SystemExit as stop:
            status = stop.code if isinstance(stop.code, int) else 1
        except Exception as error:
            print(f"exception: {error!r}", file=err)
            status = -1
    return status, out.getvalue(), err.getvalue()


def rejected_links(stdout):
    """Link ids named by the rejection lines, in order."""
    return [int(match.group(1)) for match in re.finditer(r"^link (-?\d+):", stdout, re.M)]


def place_legal(directory, table, *options, live="0-17", current=None, renew=False):
    """Place a table, require status 0 and a placement that our own rules accept."""
    import spec_rules

    output = directory / (Path(table).stem + ".place")
    arguments = ["place", table, "--live", live, "-o", output, *options]
    if current is not None:
        arguments += ["--current", current]
    if renew:
        arguments.append("--renew")
    status, out, err = run(*arguments)
    assert status == 0, f"place {Path(table).name} {' '.join(map(str, options))}: {out}{err}"
    text = output.read_text()
    current_text = None if current is None else Path(current).read_text()
    problems = spec_rules.check(Path(table).read_text(), text, spec_rules.parse_streams(live),
                                current_text, renew)
    if current is not None:
        problems += spec_rules.copy_moves(Path(table).read_text(), text, current_text, renew)[1]
    assert problems == [], problems
    placement, _ = spec_rules.parse_placement(text)
    return output, placement
