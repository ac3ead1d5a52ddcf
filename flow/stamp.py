#!/usr/bin/env python3

import hashlib
import re
import sys
from pathlib import Path


def section_lines(config, section):
    lines = []
    current = None
    for line in Path(config).read_text().splitlines():
        heading = re.match(r"^#\s+([A-Z][A-Z ]+)$", line)
        if heading:
            current = heading.group(1).strip()
            continue
        if current == section.replace("_", " ") and line.strip():
            lines.append(line)
    if not lines:
        sys.exit(f"stamp.py: no section {section} in {config}")
    return "\n".join(lines).encode()


# stamp.py STAMP INPUT... hashes each input, a file or CONFIG:SECTION for the
# lines of one section of a level's config.mk, and rewrites STAMP only when
# the hash differs from the one it holds.
def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        config, _, section = item.partition(":")
        if section and not Path(item).exists():
            digest.update(section_lines(config, section))
        else:
            path = Path(item)
            if not path.is_file():
                sys.exit(f"stamp.py: missing input {item}")
            digest.update(path.read_bytes())
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
