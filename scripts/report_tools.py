"""Verdicts and file reads shared by the project's report scripts."""

import sys


class Judge:
    def __init__(self, prefix):
        self.prefix = prefix
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
            print(f"{self.prefix}: MISS {message}")


def failer(prefix):
    def cannot(message):
        print(f"{prefix}: FAIL {message}")
        sys.exit(1)
    return cannot


def reader(cannot):
    def read(path):
        try:
            text = path.read_text()
        except OSError as error:
            cannot(f"cannot read {path}: {error.strerror}")
        if not text.strip():
            cannot(f"{path} is empty")
        return text
    return read
