#!/usr/bin/env python3
# Early power estimate of the slice and the top

import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = '/opt/orfs/flow/platforms/asap7'
SUPPLY_V = 0.7
PERIOD_NS = 1.01725
SLICES = ['u_slice%d' % index for index in range(6)]

# Specified SRAM power at one access per cycle, in mW, and the bench figure of its rate
SRAM_MW = {'fakeram_256x64': (2.5, 'sram_rate_256x64'),
           'fakeram7_64x256': (2.5, 'sram_rate_64x256'),
           'fakeram7_128x64': (1.2, 'sram_rate_128x64')}

# A routed figure this far above the estimate means that the bump split was
# sized on too little current.
ROUTED_LIMIT = 1.10

SETTINGS = {
    'EARLY_SLICE': 'build/ccu_slice/3_place.odb',
    'EARLY_TOP': 'build/ccu/1_synth.v',
    'EARLY_BUMPS': 'build/ccu/bumps.csv',
    'EARLY_WORK': 'build/early_power',
    'SIGNOFF_SLICE_RUN': 'build/signoff/ccu_slice',
    'SIGNOFF_TOP_RUN': 'build/signoff/ccu',
    'EARLY_TIMEOUT': '7200',
    'EARLY_TRACED': 'u_slice0',
    'EARLY_SRAM_LIBS': KIT + '/lib/NLDM',
}
setting = {name: os.environ.get(name) or default for name, default in SETTINGS.items()}
work = os.path.abspath(os.path.join(PROJECT, setting['EARLY_WORK']))
timeout = int(setting['EARLY_TIMEOUT'])


class Failure(Exception):
    pass


def path(name):
    return os.path.join(PROJECT, setting[name])


def step(text):
    print('%s %s' % (time.strftime('%H:%M:%S'), text), flush=True)


def run(command, log, cwd=PROJECT, env=None):
    with open(log, 'w') as out:
        try:
            done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure('%s timed out after %d s, log %s' % (command[0], timeout, log))
    if done.returncode:
        with open(log) as source:
            print(''.join(source.readlines()[-15:]))
        raise Failure('%s exited with %d, log %s' % (command[0], done.returncode, log))


def require(file):
    if not os.path.exists(file):
        shown = os.path.relpath(file, PROJECT) if file.startswith(PROJECT + os.sep) else file
        raise Failure('no file %s' % shown)
    return file


# Netlists
# A database is written out as Verilog. Verilator refuses an instance that
# has the name of a net, so such instances get a suffix; only nets are traced.
def netlist(level, design):
    require(design)
    target = os.path.join(work, level + '.v')
    if design.endswith('.odb'):
        script = os.path.join(work, level + '_write.tcl')
        with open(script, 'w') as out:
            out.write('read_db %s\nwrite_verilog %s.raw\n' % (design, target))
        run(['openroad', '-exit', '-no_init', '-no_splash', '-threads', '2', script],
            os.path.join(work, level + '_write.log'))
        source = target + '.raw'
    else:
        source = design
    with open(source) as text_file:
        text = text_file.read()
    nets = set(re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+);', text, re.M))
    renamed = [0]

    def rename(match):
        if match.group(2) in nets:
            renamed[0] += 1
            return match.group(1) + match.group(2) + '_cell ('
        return match.group(0)

    text = re.sub(r'^(\s*\w+_ASAP7_75t_\w+\s+)(\S+)\s\(', rename, text, flags=re.M)
    with open(target, 'w') as out:
        out.write(text)
    step('%s netlist from %s, %d instances renamed' % (level, design, renamed[0]))
    return target


# Cell models from the kit's typical Liberty
# Yosys reads the functions, flops and latches. The clock gate is a statetable,
# which it skips, so its model is written here. Physical cells are empty.
EXTRA_MODELS = '''module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
'''


def cell_models(netlists):
    libraries = []
    for vt in ['LVT', 'RVT', 'SLVT']:
        for group in ['AO_%s_TT_nldm_211120', 'INVBUF_%s_TT_nldm_220122', 'OA_%s_TT_nldm_211120',
                      'SIMPLE_%s_TT_nldm_211120', 'SEQ_%s_TT_nldm_220123']:
            name = 'asap7sc7p5t_' + group % vt
            source = os.path.join(KIT, 'lib/NLDM', name + '.lib')
            plain = os.path.join(work, 'lib', name + '.lib')
            os.makedirs(os.path.dirname(plain), exist_ok=True)
            if os.path.exists(source + '.gz'):
                with gzip.open(source + '.gz', 'rb') as packed, open(plain, 'wb') as out:
                    shutil.copyfileobj(packed, out)
            else:
                shutil.copyfile(require(source), plain)
            libraries.append(plain)
    models = os.path.join(work, 'cells.v')
    commands = ''.join('read_liberty -ignore_miss_func %s; ' % lib for lib in libraries)
    run(['yosys', '-q', '-p', commands + 'write_verilog -noattr ' + models], os.path.join(work, 'cells.log'))
    with open(models) as text:
        known = set(re.findall(r'^module (\S+)\(', text.read(), re.M))
    known.add('ICGx1_ASAP7_75t_R')
    used = set()
    for file in netlists:
        with open(file) as text:
            used |= set(re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s', text.read(), re.M))
    extra = EXTRA_MODELS
    for cell in sorted(used - known):
        if not re.match(r'(TAPCELL|FILLER|DECAP)', cell):
            raise Failure('no model for cell %s' % cell)
        extra += 'module %s();\nendmodule\n' % cell
    extra_file = os.path.join(work, 'cells_extra.v')
    with open(extra_file, 'w') as out:
        out.write(extra)
    step('cell models for %d cell types, %d written by hand' % (len(used), len(used - known) + 1))
    return [models, extra_file]


# Activity dump
# A second top starts the dump at the window's start; the tail is cut later.
DUMP_MODULE = '''module early_power_dump;
  real from_ns;
  string file;
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, ccu_tb.dut);
    end
  end
endmodule
'''


def build_bench(cells, sources, traced):
    bench = json.load(open(os.path.join(PROJECT, 'designs/ccu.json')))['bench']
    dump = os.path.join(work, 'dump.sv')
    with open(dump, 'w') as out:
        out.write(DUMP_MODULE)

    # Trace only the slices that are analysed
    # Each traced copy adds its own trace code, about 20 minutes of build.
    config = os.path.join(work, 'trace.vlt')
    with open(config, 'w') as out:
        out.write('`verilator_config\n')
        for name in SLICES:
            if name not in traced:
                out.write('tracing_off -scope "ccu_tb.dut.%s"\n' % name)
    models = cells + [os.path.join(PROJECT, 'tb/models', name + '.v') for name in SRAM_MW]
    files = models + sources + [os.path.join(PROJECT, name) for name in bench['files']] + [dump]
    # The nets sit in three levels (bench, top, slice), so the trace stops
    # there and leaves the cells' own ports out. Yosys names most nets with a
    # leading underscore, which Verilator does not trace unless told. Models
    # are libraries, so that unused cells do not become tops. The C++ is built
    # without optimization, because the trace functions of 400,000 nets took
    # gcc over ten minutes each at -O1, and the run is short.
    command = ['verilator', '--binary', '--timing', '--trace', '--trace-depth', '3', '--trace-underscore',
               '--timescale', bench.get('timescale', '1ns/1ps'),
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MULTITOP',
               '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '-DFUNCTIONAL', '-DUNIT_DELAY=',
               '--x-initial', 'unique', '--x-assign', 'unique', '--verilate-jobs', '1', '--build-jobs', '2',
               '--output-split', '20000', '--output-split-cfuncs', '2000',
               '-MAKEFLAGS', 'OPT_SLOW=-O0 OPT_FAST=-O0 OPT_GLOBAL=-O0',
               '--Mdir', os.path.join(work, 'obj'), '-o', 'bench', '-I' + os.path.join(PROJECT, 'tb')]
    for model in models:
        command += ['-v', model]
    command += [config] + files[len(models):]
    # Yosys writes the cell models in a varying order, so they count by the
    # Liberty files that they come from.
    digest = hashlib.sha1(' '.join(command).encode())
    for file in files + [config]:
        if file == cells[0]:
            digest.update(' '.join(sorted(os.listdir(os.path.join(work, 'lib')))).encode())
            continue
        with open(require(file), 'rb') as source:
            digest.update(source.read())
    stamp = os.path.join(work, 'obj', 'inputs.sha1')
    binary = os.path.join(work, 'obj', 'bench')
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        step('bench build is current')
        return binary
    step('building the gate-level bench with Verilator, log %s/verilator.log' % work)
    run(command, os.path.join(work, 'verilator.log'))
    with open(stamp, 'w') as out:
        out.write(digest.hexdigest())
    return require(binary)


def figures(log):
    found = {}
    with open(log) as text:
        for line in text:
            match = re.match(r'FIGURE (\S+) ([-0-9.eE+]+)\s*$', line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


# Cut the dump to the window
# The dump starts at the window's start with every value; it ends at the
# first time past the window's end, which is written as the last time.
def window(source, target, end_ns):
    units = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}
    end = None
    changes = 0
    with open(source) as vcd, open(target, 'w') as out:
        for line in vcd:
            if end is None and '$timescale' in line:
                header = line
                while '$end' not in header:
                    header += next(vcd)
                match = re.search(r'(\d+)\s*(s|ms|us|ns|ps|fs)', header)
                end = round(end_ns / (int(match.group(1)) * units[match.group(2)]))
                out.write(header)
                continue
            if line.startswith('#') and end is not None and int(line[1:]) > end:
                break
            if not line.startswith(('#', '$', ' ')):
                changes += 1
            out.write(line)
        if end is None:
            raise Failure('%s has no $timescale' % source)
        out.write('#%d\n' % end)
    return changes


def scope_of(vcd):
    scopes = []
    with open(vcd) as text:
        for line in text:
            match = re.match(r'\s*\$scope \w+ (\S+) \$end', line)
            if match:
                scopes.append(match.group(1))
                if match.group(1) == 'dut':
                    return '/'.join(scopes)
            elif line.strip().startswith('$upscope'):
                scopes.pop()
            elif line.startswith('$enddefinitions'):
                break
    raise Failure('%s has no dut scope' % vcd)


def power_session(level, design, top, sdc, vcd, scopes):
    out = os.path.join(work, 'power_' + level)
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, POWER_DESIGN=design, POWER_TOP=top, POWER_SDC=sdc, POWER_VCD=vcd,
               POWER_SCOPES=' '.join(scopes), POWER_SRAM_LIBS=setting['EARLY_SRAM_LIBS'], POWER_OUT=out)
    tool = ['openroad', '-exit', '-no_init', '-no_splash', '-threads', '2'] if design.endswith('.odb') else ['sta', '-exit']
    log = os.path.join(work, 'power_%s.log' % level)
    run(tool + [os.path.join(PROJECT, 'scripts/early_power.tcl')], log, env=env)
    if 'early_power.tcl done' not in open(log).read():
        raise Failure('power session of %s did not finish, log %s' % (level, log))
    with open(log) as text:
        for line in text:
            if re.search(r'^(Annotated|unannotated|vcd|Clock net|Read )', line):
                print('  ' + line.rstrip())
    results = {}
    with open(require(os.path.join(out, 'clock_net_mw.txt'))) as text:
        results['clock_net_mw'] = float(text.read())
    for scope in scopes:
        name = scope.split('/')[-1]
        report = json.load(open(require(os.path.join(out, name + '.json'))))
        results[name] = report
    return results


# SRAM power of one instance from the kit's fakeram Liberty
# Energy tables are in the capacitance unit times the voltage unit squared.
# The clock pin is charged on both edges whatever the access rate, and the
# tables on the other pins (about 0.01 pJ a toggle) are left out.
def braced(text, start, name):
    opening = text.find('{', start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Failure('%s has no closing brace' % name)


def liberty_sram_mw(macro):
    name = macro + '.lib'
    file = os.path.join(setting['EARLY_SRAM_LIBS'], name)
    if os.path.exists(file + '.gz'):
        with gzip.open(file + '.gz', 'rt') as packed:
            text = packed.read()
    else:
        text = open(require(file)).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')

    # Read the units
    scales = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, '': 1.0}
    volts = re.search(r'\bvoltage_unit\s*:\s*"?([\d.]+)\s*(m?)V"?\s*;', text)
    farads = re.search(r'\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?([fp])f"?\s*\)', text, re.I)
    watts = re.search(r'\bleakage_power_unit\s*:\s*"?([\d.]+)\s*([pnum]?)W"?\s*;', text)
    for unit, found in [('voltage_unit', volts), ('capacitive_load_unit', farads), ('leakage_power_unit', watts)]:
        if not found:
            raise Failure('%s: no %s that this script reads' % (name, unit))
    volt = float(volts.group(1)) * scales[volts.group(2)]
    joule = float(farads.group(1)) * scales[farads.group(2).lower()] * volt * volt
    watt = float(watts.group(1)) * scales[watts.group(2)]

    # Find the cell and its clock pin
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(macro), text)
    if not cell:
        raise Failure('%s: no cell %s' % (name, macro))
    body = braced(text, cell.end(), name)
    clock = None
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
        pin_body = braced(body, pin.end(), name)
        if re.search(r'\bclock\s*:\s*true\b', pin_body):
            clock = pin.group(1), pin_body
            break
    if clock is None:
        raise Failure('%s: %s has no clock pin' % (name, macro))

    # Take the largest entry of each edge's energy table
    energy = {}
    for edge in ['rise_power', 'fall_power']:
        tables = [braced(clock[1], table.end(), name)
                  for table in re.finditer(r'\b%s\s*\([^)]*\)' % edge, clock[1])]
        values = [float(number) for table in tables
                  for row in re.findall(r'\bvalues\s*\(([^)]*)\)', table)
                  for number in re.findall(r'[-+]?[\d.]+(?:[eE][-+]?\d+)?', row)]
        if not values:
            raise Failure('%s: clock pin %s of %s has no %s table' % (name, clock[0], macro, edge))
        energy[edge] = max(values) * joule

    # Add the leakage of the cell
    leakage = re.search(r'\bcell_leakage_power\s*:\s*([-+\d.eE]+)\s*;', body)
    if not leakage:
        raise Failure('%s: %s has no cell_leakage_power' % (name, macro))
    leakage_w = float(leakage.group(1)) * watt
    hertz = 1e9 / PERIOD_NS
    total = 1e3 * ((energy['rise_power'] + energy['fall_power']) * hertz + leakage_w)
    print('  %-20s clock %s %.3f + %.3f pJ a cycle at %.2f MHz, leakage %.1f uW, %.3f mW' % (
        name, clock[0], energy['rise_power'] * 1e12, energy['fall_power'] * 1e12, hertz / 1e6,
        leakage_w * 1e6, total))
    return total


# Groups of one power report, in mW
# The SRAMs' own group is replaced by the figure per type from the Liberty or
# the specification, so that their Liberty power and leakage count once.
def groups(report, sram_mw, clock_net_mw):
    def mw(group, kind):
        if group not in report or kind not in report[group]:
            raise Failure('power report has no %s %s' % (group, kind))
        return 1e3 * float(report[group][kind])

    def dynamic(group):
        return mw(group, 'internal') + mw(group, 'switching')

    row = {'clock': dynamic('Clock') + clock_net_mw, 'registers': dynamic('Sequential'),
           'combinational': dynamic('Combinational'), 'sram': sram_mw,
           'leakage': mw('Total', 'leakage') - mw('Macro', 'leakage')}
    row['total'] = sum(row.values())
    row['macro_group'] = mw('Macro', 'total')
    return row


def routed_power(run_folder):
    report_file = os.path.relpath(os.path.join(PROJECT, run_folder, 'report.json'), PROJECT)
    report = json.load(open(require(os.path.join(PROJECT, report_file))))
    # Take the run's own figures first, then those of its checks
    # A check gives each figure as a table with its value.
    figures_found = {}
    for check in report.get('checks', {}).values():
        if isinstance(check, dict):
            for name, figure in check.get('figures', {}).items():
                figures_found[name] = figure.get('value') if isinstance(figure, dict) else figure
    figures_found.update(report.get('figures', {}))
    if not isinstance(figures_found.get('power_mw'), (int, float)):
        raise Failure('%s has no numeric power_mw figure' % report_file)
    return figures_found


def main():
    os.makedirs(work, exist_ok=True)
    traced = setting['EARLY_TRACED'].split()
    if not traced or any(name not in SLICES for name in traced):
        raise Failure('EARLY_TRACED must name slices among %s' % ' '.join(SLICES))
    slice_design = os.path.abspath(path('EARLY_SLICE'))
    top_design = os.path.abspath(path('EARLY_TOP'))

    # Read the SRAM power of the kit's Liberty
    step('SRAM power per instance in %s' % setting['EARLY_SRAM_LIBS'])
    liberty_mw = {macro: liberty_sram_mw(macro) for macro in SRAM_MW}

    # Build and run the workload on the gate netlists
    slice_netlist = netlist('ccu_slice', slice_design)
    top_netlist = netlist('ccu', top_design)
    models = cell_models([slice_netlist, top_netlist])
    binary = build_bench(models, [top_netlist, slice_netlist], traced)
    step('workload run on the netlists')
    first_log = os.path.join(work, 'workload.log')
    run([binary, '+verilator+seed+1', '+test=workload', '+period_ns=%g' % PERIOD_NS], first_log)
    bench = figures(first_log)
    if 'BENCH PASS' not in open(first_log).read():
        raise Failure('the workload run on the netlists did not pass, log %s' % first_log)
    for name in ['peak_start_ns', 'peak_end_ns'] + [figure for _, figure in SRAM_MW.values()]:
        if name not in bench:
            raise Failure('the workload run printed no FIGURE %s' % name)
    start, end = bench['peak_start_ns'], bench['peak_end_ns']
    step('peak window %.1f to %.1f ns, SRAM access rates %s' % (
        start, end, ', '.join('%.3f' % bench[figure] for _, figure in SRAM_MW.values())))

    step('dumping the peak window')
    raw = os.path.join(work, 'workload_raw.vcd')
    vcd = os.path.join(work, 'peak.vcd')
    run([binary, '+verilator+seed+1', '+test=workload', '+period_ns=%g' % PERIOD_NS,
         '+dump_from_ns=%.3f' % start, '+dump_file=' + raw], os.path.join(work, 'dump.log'))
    changes = window(require(raw), vcd, end)
    os.remove(raw)
    scope = scope_of(vcd)
    step('%s: %d value changes in %.1f ns under %s' % (os.path.basename(vcd), changes, end - start, scope))

    # SRAM power of one slice
    # Each type takes the larger of its Liberty figure and the specified one
    # at the type's access rate, the rule that signoff/ccu_slice.toml follows
    # for power and IR.
    text = open(slice_netlist).read()
    sram = 0.0
    print('\n%-16s %6s %11s %13s %6s %10s %9s %-10s %9s' % (
        'SRAM type', 'count', 'Liberty mW', 'specified mW', 'rate', 'at rate', 'taken mW', 'from', 'slice mW'))
    for macro, (mw_each, figure) in SRAM_MW.items():
        count = len(re.findall(r'^\s*%s\s' % macro, text, re.M))
        if not count:
            raise Failure('the slice netlist has no %s' % macro)
        specified = mw_each * bench[figure]
        taken = max(liberty_mw[macro], specified)
        sram += count * taken
        print('%-16s %6d %11.3f %13.3f %6.3f %10.3f %9.3f %-10s %9.2f' % (
            macro, count, liberty_mw[macro], mw_each, bench[figure], specified, taken,
            'Liberty' if taken == liberty_mw[macro] else 'specified', count * taken))
    print('%-16s %82.2f\n' % ('slice', sram))

    # Power of each traced slice and of the top
    # A slice left out of the trace is taken at the mean of those traced,
    # since the peak window gives every slice the same traffic.
    step('slice power, %s' % ' '.join(traced))
    slice_reports = power_session('ccu_slice', slice_design if slice_design.endswith('.odb') else slice_netlist,
                                  'ccu_slice', 'flow/ccu_slice/func.sdc', vcd,
                                  ['%s/%s' % (scope, name) for name in traced])
    step('top power')
    top_reports = power_session('ccu', top_design if top_design.endswith('.odb') else top_netlist,
                                'ccu', 'flow/ccu/func.sdc', vcd, [scope])
    rows = {name: groups(slice_reports[name], sram, slice_reports['clock_net_mw']) for name in traced}
    columns = ['clock', 'registers', 'combinational', 'sram', 'leakage', 'total']
    mean = {column: sum(rows[name][column] for name in traced) / len(traced) for column in columns + ['macro_group']}
    for name in SLICES:
        rows.setdefault(name, mean)
    rows['top'] = groups(top_reports['dut'], 0.0, top_reports['clock_net_mw'])

    print('\n%-10s' % 'mW' + ''.join('%15s' % column for column in columns))
    for name in SLICES + ['top']:
        label = name if name in traced or name == 'top' else name + '*'
        print('%-10s' % label + ''.join('%15.2f' % rows[name][column] for column in columns))
    if len(traced) < len(SLICES):
        print('* not traced, taken at the mean of %s' % ' '.join(traced))
    print('SRAM taken per type as listed above; OpenSTA gives the fakeram Liberty %.2f mW a slice at the '
          "window's activity" % rows[traced[0]]['macro_group'])
    array = sum(rows[name]['total'] for name in SLICES)
    always_on = rows['top']['total']

    # Rail currents and bumps
    bumps = {}
    with open(require(path('EARLY_BUMPS'))) as csv:
        for line in csv.readlines()[1:]:
            net = line.split(',')[0]
            bumps[net] = bumps.get(net, 0) + 1
    rails = {'VDD': always_on, 'VDD_ARR': array, 'VSS': always_on + array}
    print('\n%-8s %10s %10s %14s %6s %16s' % ('rail', 'peak mW', 'peak mA', '1.25 x peak mA', 'bumps', 'mA a bump (1.25)'))
    for rail, power in rails.items():
        count = bumps.get(rail, 0)
        if not count:
            raise Failure('no %s bump in %s' % (rail, path('EARLY_BUMPS')))
        current = power / SUPPLY_V
        print('%-8s %10.1f %10.1f %14.1f %6d %16.2f' % (rail, power, current, 1.25 * current, count,
                                                          1.25 * current / count))

    # Compare with signoff's routed figures
    slice_routed = routed_power(setting['SIGNOFF_SLICE_RUN'])
    top_routed = routed_power(setting['SIGNOFF_TOP_RUN'])
    misses = []
    for label, early, routed in [('slice %s' % traced[0], rows[traced[0]]['total'], slice_routed['power_mw']),
                                 ('block', array + always_on, top_routed['power_mw'])]:
        ratio = routed / early
        print('%-16s early %8.1f mW, routed %8.1f mW, routed/early %.2f' % (label, early, routed, ratio))
        if ratio > ROUTED_LIMIT:
            misses.append('%s routed power is %.2f times the estimate' % (label, ratio))
    if misses:
        raise Failure('; '.join(misses))


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print('FAIL early-power: %s' % failure)
        sys.exit(1)
    except Exception as error:
        print('FAIL early-power: %s: %s' % (type(error).__name__, error))
        sys.exit(1)
    print('PASS early-power')
