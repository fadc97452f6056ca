"""Print the first cycle at which two expected-output files of a case differ."""

import sys


def records(path):
    cycles = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            if line.startswith('*'):
                cycles.extend([cycles[-1]] * int(line[1:], 16))
            else:
                cycles.append(line)
    return cycles


def main():
    first, second = records(sys.argv[1]), records(sys.argv[2])
    for cycle, (a, b) in enumerate(zip(first, second)):
        if a != b:
            print(cycle)
            return
    sys.exit('the files do not differ')


if __name__ == '__main__':
    main()
