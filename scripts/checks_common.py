import datetime
import glob
import hashlib
import json
import os
import re
import subprocess
import tomllib


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_config(config):
    try:
        with open(config, "rb") as text:
            return tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError("cannot read %s: %s" % (config, error))


def layout_of(config):
    """The routed layout that a sign-off configuration names under [files]."""
    files = read_config(config).get("files", {})
    for key in ("def", "odb"):
        if key in files:
            return files[key]
    raise CheckError("%s names no routed layout under [files]" % config)


def signoff_run(level, config, roots, files=(), figures=(), build=None):
    """The newest sign-off run of a level made on the layout that exists now, with the files and
    figures asked for. Returns (folder, report). Runs on an older layout are passed over.
    A build folder other than build/ is where the layout named in the configuration is looked for."""
    layout = layout_of(config)
    local = layout
    if build and layout.startswith("build/"):
        local = os.path.join(build, layout[len("build/"):])
    if not os.path.exists(local):
        raise CheckError("%s has no routed layout yet (%s)" % (level, local))
    current = sha256(local)
    candidates, stale, partial = [], 0, 0
    for root in roots:
        for path in glob.glob(os.path.join(root, level + "*", "report.json")):
            try:
                with open(path) as text:
                    report = json.load(text)
            except (OSError, ValueError):
                continue
            if report.get("name") != level:
                continue
            if report.get("inputs", {}).get(layout) != current:
                stale += 1
                continue
            folder = os.path.dirname(path)
            if any(not os.path.exists(os.path.join(folder, name)) for name in files) or \
                    any(name not in report.get("figures", {}) for name in figures):
                partial += 1
                continue
            candidates.append((os.path.getmtime(path), folder, report))
    if not candidates:
        raise CheckError("no sign-off run of %s on the current %s with %s (%d on older layouts, %d without them)" % (
            level, layout, ", ".join(list(files) + list(figures)) or "a report", stale, partial))
    candidates.sort(key=lambda entry: entry[0])
    return candidates[-1][1], candidates[-1][2]


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def record(path, level, figures):
    """Adds one level's figures to a check's JSON record, with the time and commit of the run."""
    data = {}
    if os.path.exists(path):
        try:
            with open(path) as text:
                data = json.load(text)
        except ValueError:
            data = {}
    figures = dict(figures)
    figures["commit"] = commit()
    figures["time"] = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    data[level] = figures
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as output:
        json.dump(data, output, indent=1, sort_keys=True)


def stale(stamps):
    """A problem for each flow stamp that is missing, meaning the results are older than their sources."""
    return ["%s is missing, so the routed results are older than their sources" % os.path.basename(stamp)
            for stamp in stamps if not os.path.exists(stamp)]


def read_figures(path):
    """Key and value lines written by a timing session."""
    figures = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                raise CheckError("unparsed figure in %s: %s" % (path, line.strip()))
    return figures


def expect(path, problems):
    """Passes when every pattern of an expected-failure file matches one of the problems."""
    with open(path) as text:
        wanted = [line.strip() for line in text if line.strip() and not line.startswith("#")]
    missing = [pattern for pattern in wanted if not any(re.search(pattern, problem) for problem in problems)]
    if problems and wanted and not missing:
        print("Expected failure seen: %s" % "; ".join(wanted))
        return 0
    print("Expected failure not seen: %s" % "; ".join(missing or wanted or ["(none listed)"]))
    return 1
