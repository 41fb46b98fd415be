import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


WORD = re.compile(r"[A-Za-z_][\w.]*")


def _skip(text, at):
    while True:
        while at < len(text) and text[at] in " \t\r\n\\":
            at += 1
        if text.startswith("/*", at):
            end = text.find("*/", at)
            if end < 0:
                raise ValueError("comment never closed")
            at = end + 2
        elif text.startswith("//", at):
            at = text.find("\n", at) + 1 or len(text)
        else:
            return at


def _arguments(text):
    return [part.strip().strip('"') for part in re.findall(r'"[^"]*"|[^,]+', text) if part.strip()]


def _body(text, at, group):
    while True:
        at = _skip(text, at)
        if at >= len(text):
            raise ValueError(f"group {group.kind} never closed")
        if text[at] == "}":
            return at + 1
        word = WORD.match(text, at)
        if not word:
            raise ValueError(f"unreadable text at offset {at}: {text[at:at + 40]!r}")
        key = word.group(0)
        at = _skip(text, word.end())
        if text[at] == ":":
            end = text.find(";", at)
            group.attributes[key] = text[at + 1:end].strip().strip('"')
            at = end + 1
        elif text[at] == "(":
            close = text.find(")", at)
            args = _arguments(text[at + 1:close])
            at = _skip(text, close + 1)
            if text[at] == "{":
                child = Group(key, args)
                group.groups.append(child)
                at = _body(text, at + 1, child)
            elif text[at] == ";":
                group.attributes.setdefault(key, []).append(args)
                at += 1
            else:
                group.attributes.setdefault(key, []).append(args)
        else:
            raise ValueError(f"unreadable text after {key} at offset {at}")


def read(path):
    with open(path) as file:
        text = file.read()
    at = _skip(text, 0)
    word = WORD.match(text, at)
    if not word or word.group(0) != "library":
        raise ValueError(f"{path} does not begin with a library group")
    at = _skip(text, word.end())
    close = text.find(")", at)
    library = Group("library", _arguments(text[at + 1:close]))
    at = _skip(text, close + 1)
    if text[at] != "{":
        raise ValueError(f"{path}: library group has no body")
    _body(text, at + 1, library)
    return library


def pins(library):
    """Every pin of every cell, by name, with bus members listed under their own names."""
    found = {}
    for cell in library.find("cell"):
        for pin in cell.find("pin"):
            found[pin.name()] = pin
        for bus in cell.find("bus"):
            for pin in bus.find("pin"):
                found[pin.name()] = pin
    return found


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]
