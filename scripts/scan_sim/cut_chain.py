#!/usr/bin/env python3
import argparse
import re
import sys

from scan_sim import read_chains


def instance_lines(lines, name):
    head = re.compile(r'^\s*\w+\s+' + re.escape('\\' + name if not re.fullmatch(r'\w+', name) else name) + r'\s*\(')
    for start, line in enumerate(lines):
        if head.match(line):
            end = start
            while not lines[end].rstrip().endswith(');'):
                end += 1
            return start, end
    sys.exit(f'cut chain: {name} not found in the netlist')


def scan_input(lines, span):
    for number in range(span[0], span[1] + 1):
        match = re.search(r'\.SI\(([^()]*)\)', lines[number])
        if match:
            return number, match
    sys.exit('cut chain: no SI pin on ' + lines[span[0]].strip())


def main():
    parser = argparse.ArgumentParser(description='copy a netlist with one scan flop left out of its chain')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--chain', type=int, default=3)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    elements = chains[args.chain]['elements']
    position = len(elements) // 2
    while elements[position][1] == 'lockup' or elements[position - 1][1] == 'lockup':
        position += 1
    skipped, target = elements[position - 1][0], elements[position][0]

    with open(args.netlist) as handle:
        lines = handle.readlines()

    # the flop in the middle takes its scan input from ahead of its predecessor, so the chain is one flop short
    skipped_line, skipped_pin = scan_input(lines, instance_lines(lines, skipped))
    target_line, target_pin = scan_input(lines, instance_lines(lines, target))
    lines[target_line] = lines[target_line].replace(target_pin.group(0), skipped_pin.group(0))

    with open(args.out, 'w') as handle:
        handle.writelines(lines)
    print(f'cut chain {args.chain}: SI of {target} moved from {target_pin.group(1).strip()} '
          f'to {skipped_pin.group(1).strip()}, bypassing {skipped}')


if __name__ == '__main__':
    main()
