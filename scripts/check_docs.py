#!/usr/bin/env python3
"""Parse reStructuredText documents and fail on any warning or error, such as a malformed table."""

import argparse
import io
import sys

import docutils.core
from docutils import nodes
from docutils.parsers.rst import roles


def cross_reference(name, rawtext, text, lineno, inliner, options=None, content=None):
    # Sphinx roles, which plain docutils does not know, are read as literal text
    return [nodes.literal(rawtext, text)], []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for role in ("doc", "ref", "numref"):
        roles.register_local_role(role, cross_reference)

    failed = 0
    for path in args.files:
        messages = io.StringIO()
        with open(path, encoding="utf-8") as source:
            text = source.read()
        docutils.core.publish_doctree(text, source_path=path, settings_overrides={
            "report_level": 2, "halt_level": 5, "warning_stream": messages})
        if messages.getvalue():
            failed += 1
            print(messages.getvalue().rstrip(), file=sys.stderr)
    print(f"check_docs: {len(args.files)} documents read, {failed} with warnings or errors")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
