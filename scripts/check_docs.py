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
    from docutils.readers import standalone
except ImportError:
    sys.exit("check_docs: docutils is not installed")

WARNING = 2


class Reader(standalone.Reader):
    # The transforms' messages (an unknown target name) reach the doctree only
    # at or above report_level, so every message is taken from the reporter.
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def problems(path):
    with open(path) as handle:
        source = handle.read()
    messages = []
    settings = {"report_level": 5, "halt_level": 5, "file_insertion_enabled": True}
    docutils.core.publish_doctree(source, source_path=path, reader=Reader(messages),
                                  settings_overrides=settings)
    return [node.astext()[:200] for node in messages if int(node["level"]) >= WARNING]


def main(paths):
    if not paths:
        sys.exit(__doc__)
    failed = 0
    for path in paths:
        try:
            found = problems(path)
        except Exception as error:
            found = [f"{path}: not parsed, {type(error).__name__}: {error}"]
        for text in found:
            print(f"check_docs: {text}")
        print(f"check_docs: {path}: {'ok' if not found else f'{len(found)} problems'}")
        failed += bool(found)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
