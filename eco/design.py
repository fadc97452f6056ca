"""Write the design description of the clip ECO revision from the base's."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', default='design.json')
    parser.add_argument('--src', required=True, help='folder with the patched rtl/ and tb/')
    parser.add_argument('--runs', required=True, help='bench runs, separated by spaces')
    args = parser.parse_args()

    # Paths in a design description are taken from the repository root.
    root = os.getcwd()
    src = os.path.abspath(args.src)
    if os.path.commonpath([root, src]) == root:
        src = os.path.relpath(src, root)

    def patched(path):
        if path.startswith(('rtl/', 'tb/')) or path == 'tb':
            return f'{src}/{path}'
        return path

    with open(args.base) as file:
        design = json.load(file)
    design['files'] = [patched(path) for path in design['files']]
    bench = design['bench']
    bench['files'] = [patched(path) for path in bench['files']]
    bench['inc'] = [patched(path) for path in bench['inc']]
    bench['plusargs'] = [f'+test={run}' for run in args.runs.split()]
    print(json.dumps(design, indent=2))


if __name__ == '__main__':
    main()
