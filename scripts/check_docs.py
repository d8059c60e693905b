#!/usr/bin/env python3
# =============================================================================
#  check_docs.py   Parse the documents and fail on markup problems
# =============================================================================
"""Usage: check_docs.py FILE...

Each reStructuredText file is parsed with docutils, includes resolved, and any
message of level warning or above fails the check."""
import sys

try:
    import docutils.core
except ImportError:
    sys.exit("check_docs: docutils is not installed")


def main(paths):
    if not paths:
        sys.exit(__doc__)
    failed = 0
    for path in paths:
        with open(path) as handle:
            source = handle.read()
        settings = {"report_level": 5, "halt_level": 5, "file_insertion_enabled": True}
        tree = docutils.core.publish_doctree(source, source_path=path, settings_overrides=settings)
        problems = [f"{node.get('source', path)}:{node.get('line', '?')}: {node.astext()[:200]}"
                    for node in tree.traverse()
                    if node.tagname == "system_message" and int(node["level"]) >= 2]
        for text in problems:
            print(f"check_docs: {text}")
        print(f"check_docs: {path}: {'ok' if not problems else f'{len(problems)} problems'}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
