import argparse
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path[:0] = [str(here), str(here.parent / "model")]

from orbg_model import Decoder  # noqa: E402

END_MARK = 1 << 67


def read_beats(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise ValueError("%s: no comment line at the top" % path)
    beats = []
    for number, line in enumerate(lines[1:], start=2):
        value = int(line, 16)
        if value == END_MARK:
            return beats
        if value >> 66:
            raise ValueError("%s:%d: %s has bits above 65" % (path, number, line))
        beats.append(value)
    raise ValueError("%s: no end mark" % path)


def main():
    parser = argparse.ArgumentParser(
        description="Run the reference model on one case from the reset state and print its results.")
    parser.add_argument("stimulus", type=Path, help="NAME.in.hex")
    parser.add_argument("expected", type=Path, nargs="?", help="NAME.out.hex to compare with")
    arguments = parser.parse_args()

    try:
        ingress = read_beats(arguments.stimulus)
        expected = read_beats(arguments.expected) if arguments.expected else None
    except (OSError, ValueError) as error:
        print("model: FAIL %s" % error)
        return 2

    decoder = Decoder()
    for beat in ingress:
        decoder.feed(beat & (2**64 - 1), (beat >> 65) & 1, (beat >> 64) & 1)
    output = [(last << 64) | data for data, last in decoder.take_output()]

    print("number code count abandon word")
    for word, count, abandon, code, number in decoder.results:
        print("%6d %4d %5d %7d %032x" % (number, code, count, abandon, word))
    name = arguments.stimulus.name.replace(".in.hex", "")
    print("model: %s: %d ingress beats, %d results" % (name, len(ingress), len(decoder.results)))
    if expected is None:
        return 0

    if output != expected:
        for index, (got, want) in enumerate(zip(output, expected)):
            if got != want:
                print("model: FAIL beat %d of result %d is %017x, %s has %017x"
                      % (index % 3, index // 3, got, arguments.expected.name, want))
                break
        else:
            print("model: FAIL %d result beats, %s has %d"
                  % (len(output), arguments.expected.name, len(expected)))
        return 1
    print("model: PASS %d results equal to %s" % (len(decoder.results), arguments.expected.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
