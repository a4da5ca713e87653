from stream import Beat, Word


def write_beats(path, beats):
    with open(path, "w") as f:
        f.write(f"{len(beats):x}\n")
        for beat in beats:
            if beat.data >> 64:
                raise ValueError("beat data wider than 64 bits")
            value = beat.user << 65 | beat.last << 64 | beat.data
            f.write(f"{value:017x}\n")


def write_words(path, words):
    with open(path, "w") as f:
        f.write(f"{len(words):x}\n")
        for word in words:
            value = word.user << 33 | word.last << 32 | word.data
            f.write(f"{value:09x}\n")


def read_lines(path, digits):
    with open(path) as f:
        lines = [line.strip() for line in f]
    if not lines or not lines[-1]:
        lines = [line for line in lines if line]
    count = int(lines[0], 16)
    values = []
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
        values.append(int(line, 16))
    if len(values) != count:
        raise ValueError(f"{path}: header says {count} entries, file has {len(values)}")
    return values


def read_beats(path):
    beats = []
    for value in read_lines(path, 17):
        if value >> 66:
            raise ValueError(f"{path}: beat {value:x} has bits above 65")
        beats.append(Beat(value & (1 << 64) - 1, value >> 65 & 1, value >> 64 & 1))
    return beats


def read_words(path):
    words = []
    for value in read_lines(path, 9):
        if value >> 34:
            raise ValueError(f"{path}: word {value:x} has bits above 33")
        words.append(Word(value & 0xFFFFFFFF, value >> 33 & 1, value >> 32 & 1))
    return words
