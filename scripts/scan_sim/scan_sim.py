#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
PASS, FAIL, ERROR = 0, 1, 2

# liberty file name tag for each cell name flavour
FLAVOURS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}
LIBERTY_GROUPS = ['INVBUF', 'SIMPLE', 'AO', 'OA', 'SEQ']
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$')

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
CHAIN_HEADER = re.compile(r'^chain (\d+) (\S+) (\S+) (?:flops (\d+) lockups (\d+)|length (\d+))\s*$')


class CannotRun(Exception):
    pass


def log(message):
    print(message, flush=True)


def unescape(name):
    return name.replace('\\[', '[').replace('\\]', ']').replace('\\.', '.')


# chain list

def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f'chain list {path} not found')
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            if line.startswith('chain'):
                match = CHAIN_HEADER.match(line)
                if not match:
                    raise CannotRun(f'{path}:{number}: unreadable chain header: {line.strip()}')
                index, scan_in, scan_out, flops, lockups, length = match.groups()
                chains.append({'index': int(index), 'scan_in': scan_in, 'scan_out': scan_out,
                               'flops': None if flops is None else int(flops),
                               'lockups': None if lockups is None else int(lockups),
                               'length': None if length is None else int(length), 'elements': []})
            elif line[0].isspace() and chains:
                fields = line.split()
                if len(fields) != 2 or fields[1] not in ('clk', 'cfg_clk', 'lockup'):
                    raise CannotRun(f'{path}:{number}: unreadable chain element: {line.strip()}')
                chains[-1]['elements'].append((unescape(fields[0]), fields[1]))
            else:
                raise CannotRun(f'{path}:{number}: unexpected line: {line.strip()}')
    return chains


def check_chains(chains):
    problems = []
    if len(chains) != CHAINS:
        problems.append(f'chain list has {len(chains)} chains, not {CHAINS}')
    for position, chain in enumerate(chains):
        index = chain['index']
        if index != position:
            problems.append(f'chain {index} is listed in position {position}')
        if chain['scan_in'] != f'scan_in[{index}]' or chain['scan_out'] != f'scan_out[{index}]':
            problems.append(f'chain {index} runs from {chain["scan_in"]} to {chain["scan_out"]}')
        flops = sum(1 for _, kind in chain['elements'] if kind != 'lockup')
        lockups = len(chain['elements']) - flops
        chain['listed_flops'] = flops
        if chain['flops'] is not None and (chain['flops'], chain['lockups']) != (flops, lockups):
            problems.append(f'chain {index} header gives {chain["flops"]} flops and {chain["lockups"]} lockups, '
                            f'its list {flops} and {lockups}')
        if chain['length'] is not None and chain['length'] != len(chain['elements']):
            problems.append(f'chain {index} header gives length {chain["length"]}, its list '
                            f'{len(chain["elements"])} elements')
        if flops == 0:
            problems.append(f'chain {index} has no flops')
        # one crossing between the clocks at most, and a lockup latch on exactly that crossing
        kinds = [kind for _, kind in chain['elements']]
        for step, kind in enumerate(kinds[1:], 1):
            before = kinds[step - 1]
            if kind != 'lockup' and before != 'lockup' and kind != before:
                problems.append(f'chain {index} crosses from {before} to {kind} without a lockup latch')
            if kind == 'lockup' and (step + 1 == len(kinds) or kinds[step + 1] in (before, 'lockup')):
                problems.append(f'chain {index} has a lockup latch that is not on a clock crossing')
        if kinds and kinds[0] == 'lockup':
            problems.append(f'chain {index} starts with a lockup latch')
        domains = [kind for kind in kinds if kind != 'lockup']
        crossings = sum(1 for first, second in zip(domains, domains[1:]) if first != second)
        if crossings > 1:
            problems.append(f'chain {index} crosses between clk and cfg_clk {crossings} times')
    return problems


# netlist

def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f'netlist {path} not found')
    masters = {}
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith('module '):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
                masters[match.group(2).lstrip('\\')] = match.group(1)
    if modules != 1:
        raise CannotRun(f'netlist {path} has {modules} modules, a flat netlist has one')
    return masters


def check_elements(chains, masters):
    problems = []
    for chain in chains:
        for name, kind in chain['elements']:
            master = masters.get(name)
            wanted = 'DLL' if kind == 'lockup' else 'SDF'
            if master is None:
                problems.append(f'chain {chain["index"]}: {name} is not in the netlist')
            elif not master.startswith(wanted):
                problems.append(f'chain {chain["index"]}: {name} is a {master}, not a {wanted} cell')
    return problems


# cell models

def liberty_files(platform_dir):
    files = []
    for tag in FLAVOURS.values():
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(f'{platform_dir}/lib/NLDM/asap7sc7p5t_{group}_{tag}_TT_nldm_2*.lib*'))
            if not found:
                raise CannotRun(f'no TT liberty for {group} {tag} under {platform_dir}/lib/NLDM')
            files.append(found[0])
    return files


def hand_models(platform_dir):
    names = []
    for tag in FLAVOURS.values():
        for path in glob.glob(f'{platform_dir}/lib/NLDM/asap7sc7p5t_SEQ_{tag}_TT_nldm_2*.lib'):
            with open(path) as handle:
                names += re.findall(r'^\s*cell \((\w+)\)', handle.read(), re.M)
    lines = []
    for name in sorted(set(names)):
        if name.startswith('ICG'):
            # the test enable opens the gate as the functional enable does, latched while the clock is low
            lines += [f'module {name} (input CLK, input ENA, input SE, output GCLK);',
                      '  logic enable_latched;',
                      '  always_latch if (!CLK) enable_latched <= ENA | SE;',
                      '  assign GCLK = CLK & enable_latched;',
                      'endmodule', '']
        elif name.startswith('DLL') or name.startswith('DHL'):
            level = '!CLK' if name.startswith('DLL') else 'CLK'
            lines += [f'module {name} (input CLK, input D, output logic Q);',
                      f'  always_latch if ({level}) Q <= D;',
                      'endmodule', '']
    if not any(line.startswith('module ICG') for line in lines):
        raise CannotRun('no ICG cell found in the SEQ liberty files')
    return lines


def physical_stubs(masters, work):
    physical = sorted(name for name in set(masters.values()) if PHYSICAL_ONLY.match(name))
    path = os.path.join(work, 'cells_physical.v')
    with open(path, 'w') as handle:
        for name in physical:
            handle.write(f'module {name};\nendmodule\n')
    return path, physical


def run_yosys(script_lines, work, name, timeout):
    script = os.path.join(work, f'{name}.ys')
    with open(script, 'w') as handle:
        handle.write('\n'.join(script_lines) + '\n')
    log_path = os.path.join(work, f'{name}.log')
    code = run_logged(['yosys', '-q', '-l', log_path, '-s', script], os.path.join(work, f'{name}.out'), timeout, ROOT)
    if code != 0:
        raise CannotRun(f'yosys stopped (exit {code}), see {log_path}:\n{tail(log_path)}')


# the scan flop's liberty function carries a consensus term that keeps D in use with SE held high, and
# with it every functional cone, which Verilator then cannot prune; abc minimises those models first
def build_models(args, masters, work):
    hand = os.path.join(work, 'cells_latch.sv')
    with open(hand, 'w') as handle:
        handle.write('\n'.join(hand_models(args.platform_dir)))
    stubs, physical = physical_stubs(masters, work)
    cells = os.path.join(work, 'cells.v')
    script = [f'read_liberty -ignore_miss_func {path}' for path in liberty_files(args.platform_dir)]
    script += ['delete ICG* DLL* DHL*',
               f'read_verilog -sv {hand} {stubs}',
               'proc',
               'opt_clean -purge',
               'abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX SDF*',
               'opt_clean -purge',
               f'write_verilog -noattr {cells}']
    run_yosys(script, work, 'cells', args.yosys_timeout)
    return physical, cells


# simulation

def run_logged(command, log_path, timeout, cwd):
    with open(log_path, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f'{os.path.basename(command[0])} did not finish within {timeout} s, see {log_path}')
    return result.returncode


def tail(path, lines=30):
    with open(path, errors='replace') as handle:
        return ''.join(handle.readlines()[-lines:])


def compile_bench(args, sources, work):
    binary_dir = os.path.join(work, 'obj')
    # dataflow optimisation took most of the conversion time on the full netlist
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-fno-dfg',
               '--timescale', '1ns/1ps',
               '--top-module', 'scan_shift_tb', '--Mdir', binary_dir, '-o', 'scan_shift_tb',
               '--x-initial', 'unique', '--x-assign', 'unique',
               '-j', str(args.threads), '--build-jobs', str(args.threads),
               '--output-split', '20000', '--output-split-cfuncs', '2000',
               '-CFLAGS', '-O1', *sources]
    log_path = os.path.join(work, 'compile.log')
    started = time.time()
    code = run_logged(command, log_path, args.compile_timeout, ROOT)
    if code != 0:
        raise CannotRun(f'verilator failed (exit {code}), see {log_path}:\n{tail(log_path)}')
    log(f'scan sim: compiled in {time.time() - started:.0f} s')
    return os.path.join(binary_dir, 'scan_shift_tb')


def simulate(args, binary, chains, work):
    plusargs = [f'+length{chain["index"]}={chain["listed_flops"]}' for chain in chains]
    command = [binary, f'+margin={args.margin}', '+verilator+rand+reset+2', f'+verilator+seed+{args.seed}',
               *plusargs]
    log_path = os.path.join(work, 'sim.log')
    started = time.time()
    code = run_logged(command, log_path, args.sim_timeout, ROOT)
    with open(log_path, errors='replace') as handle:
        output = handle.read()
    if code != 0 or 'SCAN TB ERROR' in output or 'SCAN TB DONE' not in output:
        raise CannotRun(f'simulation did not complete (exit {code}), see {log_path}:\n{tail(log_path)}')
    log(f'scan sim: simulated in {time.time() - started:.0f} s')
    results = {}
    for match in re.finditer(r'^SCAN TB chain (\d+) (.*) (PASS|FAIL)$', output, re.M):
        results[int(match.group(1))] = (match.group(2), match.group(3))
    return results


def main():
    parser = argparse.ArgumentParser(description='flush every scan chain of the gate-level netlist in shift mode')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--platform-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                               'platforms', 'asap7'))
    parser.add_argument('--macro-models', default=os.path.join(ROOT, 'models'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--margin', type=int, default=256)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--yosys-timeout', type=int, default=600)
    parser.add_argument('--compile-timeout', type=int, default=900)
    parser.add_argument('--sim-timeout', type=int, default=300)
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        log(f'scan sim: netlist {args.netlist}, chains {args.chains}')
        chains = read_chains(args.chains)
        problems = check_chains(chains)
        masters = read_netlist(args.netlist)
        problems += check_elements(chains, masters)
        if len(chains) != CHAINS:
            for problem in problems:
                log(f'scan sim: {problem}')
            log('SCAN SIM FAIL')
            return FAIL

        log(f'scan sim: {len(masters)} instances of {len(set(masters.values()))} cell types')
        physical, cells = build_models(args, masters, args.work)
        if physical:
            log(f'scan sim: no function for {", ".join(physical)}, modelled as empty cells')

        macros = sorted(glob.glob(os.path.join(args.macro_models, '*.sv')))
        sources = [cells, *macros, os.path.abspath(args.netlist), os.path.join(HERE, 'scan_shift_core.sv'),
                   os.path.join(HERE, 'scan_shift_tb.sv')]
        binary = compile_bench(args, sources, args.work)
        results = simulate(args, binary, chains, args.work)
    except CannotRun as error:
        log(f'scan sim: cannot run: {error}')
        log('SCAN SIM FAIL')
        return ERROR

    for problem in problems:
        log(f'scan sim: {problem}')
    failed = bool(problems)
    listed_wrong = {int(match.group(1)) for match in (re.match(r'chain (\d+)\b', problem) for problem in problems)
                    if match}
    for chain in chains:
        index = chain['index']
        if index not in results:
            log(f'chain {index}: no result from the simulation FAIL')
            failed = True
            continue
        detail, verdict = results[index]
        if index in listed_wrong:
            detail, verdict = detail + ', chain list inconsistent', 'FAIL'
        log(f'chain {index}: {detail} {verdict}')
        failed |= verdict != 'PASS'
    log('SCAN SIM FAIL' if failed else 'SCAN SIM PASS')
    return FAIL if failed else PASS


if __name__ == '__main__':
    sys.exit(main())
