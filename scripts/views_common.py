"""Hand-off view sessions and tables."""

import os
import shlex
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARASITICS = {"spef": "read from the flow's SPEF", "extracted": "extracted from the routed wires",
              "placement": "estimated from placement"}


class ViewError(Exception):
    """A view that cannot be measured."""


def add_session_arguments(parser):
    """Add the options that every layout tool session needs."""
    parser.add_argument("--db", required=True, help="routed database, .odb or .def")
    parser.add_argument("--pnr", required=True, help="batch command of the layout tool")
    parser.add_argument("--lefs", default="", help="technology and cell LEFs, for a DEF")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)


def add_timing_arguments(parser):
    """Add the options of a timing session."""
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--spef", default=None,
                        help="parasitics; by default the SPEF beside the database, else extraction")


def check_database(args):
    """Stop on a database that is missing or of an unknown kind."""
    path = Path(args.db)
    if not path.is_file():
        raise ViewError(f"no database {path}")
    if path.suffix not in (".odb", ".def"):
        raise ViewError(f"{path} is neither an .odb nor a DEF")
    if path.suffix == ".def" and not args.lefs.split():
        raise ViewError("a DEF needs --lefs")
    for lef in args.lefs.split():
        if not Path(lef).is_file():
            raise ViewError(f"no LEF {lef}")


def pick_spef(args):
    """Return the SPEF to read, or an empty string for extraction from the routed wires."""
    if args.spef is not None and args.spef != "":
        if not Path(args.spef).is_file():
            raise ViewError(f"no SPEF {args.spef}")
        return args.spef
    beside = Path(args.db).with_suffix(".spef")
    return str(beside) if beside.is_file() else ""


def timing_environment(args, mode, corner, spef):
    """Return the session settings for one mode and corner."""
    libraries = {"slow": args.slow_libs, "fast": args.fast_libs}[corner].split()
    if not libraries:
        raise ViewError(f"no libraries for the {corner} corner")
    for path in libraries + [args.set_rc, args.rcx_rules]:
        if not Path(path).is_file():
            raise ViewError(f"no file {path}")
    sdc = ROOT / "constraints" / f"{mode}.sdc"
    if not sdc.is_file():
        raise ViewError(f"no constraints {sdc}")
    return {
        "VIEWS_MODE": mode,
        "VIEWS_CORNER": corner,
        "VIEWS_SDC": str(sdc.relative_to(ROOT)),
        "VIEWS_LIBS": " ".join(libraries),
        "VIEWS_SET_RC": args.set_rc,
        "VIEWS_RCX_RULES": args.rcx_rules,
        "VIEWS_SPEF": spef,
    }


def run_sessions(args, script, sessions, label):
    """Run one layout tool session for each {name: settings}, a few at a time, and return {name: output}."""
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.pnr)
    if not command:
        raise ViewError("no layout tool command")
    waiting = list(sessions.items())
    running = {}
    outputs = {}
    failed = []
    while waiting or running:
        # Start sessions up to the job count
        while waiting and len(running) < max(1, args.jobs):
            name, settings = waiting.pop(0)
            output = out_dir / f"{name}.txt"
            log = out_dir / f"{name}.log"
            if output.exists():
                output.unlink()
            environment = dict(os.environ, VIEWS_DB=str(Path(args.db).resolve()), VIEWS_LEFS=args.lefs,
                               VIEWS_OUT=str(output.resolve()), **settings)
            handle = open(log, "w")
            process = subprocess.Popen(command + [str(ROOT / "scripts" / script)], cwd=ROOT, env=environment,
                                       stdout=handle, stderr=subprocess.STDOUT)
            running[name] = (process, handle, time.time(), output, log)
            print(f"{label}: {name} started", flush=True)

        # Collect the sessions that ended
        time.sleep(1)
        for name, (process, handle, start, output, log) in list(running.items()):
            if process.poll() is None:
                continue
            handle.close()
            del running[name]
            seconds = time.time() - start
            if process.returncode != 0 or not output.is_file():
                print(f"{label}: {name} failed after {seconds:.0f} s, exit {process.returncode}, see {log}",
                      flush=True)
                failed.append(name)
            else:
                print(f"{label}: {name} done in {seconds:.0f} s", flush=True)
                outputs[name] = output
    if failed:
        raise ViewError(f"sessions failed: {', '.join(failed)}")
    return outputs


def read_records(path, fields):
    """Return the records of a session output as (kind, words), holding each kind to its field count."""
    records = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if ended:
                raise ViewError(f"{path}:{number}: text after the end record")
            if kind == "end" and len(words) == 1:
                ended = True
                continue
            if kind not in fields or len(words) != fields[kind] + 1:
                raise ViewError(f"{path}:{number}: unparsed line '{line.strip()}'")
            records.append((kind, words[1:]))
    if not ended:
        raise ViewError(f"{path}: no end record, the session stopped early")
    return records


def number(text, where):
    """Return a float, or stop on a value that is none."""
    try:
        value = float(text)
    except ValueError:
        raise ViewError(f"{where}: '{text}' is not a number") from None
    if value != value or abs(value) == float("inf"):
        raise ViewError(f"{where}: no value ({text})")
    return value


def text_table(headers, rows):
    """Return a plain table with columns sized to their widest entry."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def rst_table(headers, rows):
    """Return a reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, title, lead, tables):
    """Write a small reStructuredText page of one or more tables."""
    text = [title, "=" * len(title), "", lead, ""]
    for table in tables:
        text += [table, ""]
    Path(path).write_text("\n".join(text))
