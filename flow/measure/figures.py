import math
from pathlib import Path


class Unreadable(Exception):
    pass


def read_result(path, fields):
    """Rows of a session's result file, checked against the word count of each kind of row.

    A session writes its file only once it is complete, and closes it with an end line, so a
    missing file, a missing end line, an unknown row or a row of the wrong length is never read
    as a result.
    """
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1].strip() != "end":
        raise Unreadable(f"{path} has no end line")
    rows = []
    for line_number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if not words or words[0] not in fields:
            raise Unreadable(f"{path} line {line_number} is not understood: {line!r}")
        if len(words) != fields[words[0]]:
            raise Unreadable(f"{path} line {line_number} has {len(words)} words, not {fields[words[0]]}: {line!r}")
        rows.append(words)
    return rows


def number(text):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{text!r} is no finite figure")
    return value


def spread(values):
    if not values:
        raise Unreadable("a spread of nothing")
    return max(values) - min(values)


def tagged(argument, count):
    """Splits TAG:...:PATH, for options that name a session's file."""
    words = argument.split(":", count)
    if len(words) != count + 1:
        raise SystemExit(f"{argument} is not of the form {'TAG:' * count}FILE")
    return words


class Figures:
    def __init__(self, title):
        self.title = title
        self.rows = []
        self.notes = []

    def check(self, name, value, relation, limit, unit="ps", detail=""):
        passed = value <= limit if relation == "<=" else value >= limit
        self.rows.append((name, f"{value:.1f}", unit, f"{relation} {limit:g}", passed, detail))

    def missing(self, name, reason):
        self.rows.append((name, "none", "", reason, False, ""))

    def note(self, text):
        self.notes.append(text)

    def lines(self):
        width = max([len(row[0]) for row in self.rows] + [20])
        for name, value, unit, limit, passed, detail in self.rows:
            line = f"{name:<{width}}  {value:>9} {unit:<2}  limit {limit:<8}  {'PASS' if passed else 'FAIL'}"
            yield f"{line}  {detail}".rstrip()

    def finish(self, report, header=()):
        """Prints the figures, writes the report and gives the exit status."""
        failed = sum(1 for row in self.rows if not row[4])
        if not self.rows:
            return self.fail(report, "no figure was measured", header)
        text = list(header) + [""] + list(self.lines())
        if self.notes:
            text += [""] + self.notes
        summary = f"{self.title}: {len(self.rows)} figures, {failed} over their limits"
        text += ["", summary]
        for line in self.lines():
            print(line)
        print(summary)
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text("\n".join(text) + "\n")
        return 1 if failed else 0

    def fail(self, report, reason, header=()):
        message = f"{self.title}: cannot measure: {reason}  FAIL"
        print(message)
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text("\n".join(list(header) + ["", message]) + "\n")
        return 1


def run(title, measure, report, header=()):
    """Runs a measurement, so that any input it cannot read fails it."""
    figures = Figures(title)
    try:
        measure(figures)
    except Unreadable as error:
        return figures.fail(report, str(error), header)
    return figures.finish(report, header)
