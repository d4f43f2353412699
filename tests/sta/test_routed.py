import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'sta')
CHECK = os.path.join(ROOT, 'tools', 'sta', 'check.py')
OUT = os.environ.get('STA_ROUTED_OUT', os.path.join(ROOT, 'build', 'sta', 'routed_test'))

CROSSINGS = os.path.join(ROOT, 'doc', 'crossings.tsv')


def listed(*folders):
    """Sources of rtl/files.f in the given folders, so a new control file is picked up."""
    with open(os.path.join(ROOT, 'rtl', 'files.f'), encoding='utf-8') as stream:
        files = [line.strip() for line in stream if line.strip() and not line.startswith('#')]
    return [name for name in files if name.startswith(folders)]


# The system trial is emulator_top with every crossing of the device and a
# one-clock stand-in for the core.
DESIGNS = {
    'probe': ('probe_top', ['rtl/io/reset_sync.v', 'rtl/io/clock_reset.v', 'rtl/io/lane_rx_cell.v',
                            'rtl/io/lane_tx_cell.v', 'rtl/io/probe_top.v'], os.path.join(CASES, 'probe.tsv')),
    'fifo': ('fifo_trial_top', listed('rtl/io/', 'rtl/control/') + ['tests/cases/sta/fifo_trial_top.v'],
             os.path.join(CASES, 'fifo_trial.tsv')),
    'system': ('emulator_top', listed('rtl/emulator_', 'rtl/io/', 'rtl/control/') + ['tests/cases/sta/core_stub.v'],
               CROSSINGS),
}


def route(name):
    top, sources, _ = DESIGNS[name]
    for tool in ('yosys', 'nextpnr-ecp5'):
        assert shutil.which(tool), '%s is not on PATH, so the routed check cannot run' % tool
    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    synthesized = os.path.join(folder, 'synth.json')
    # the system trial is synthesized as flow/synth.sh does it, so its cell names are those of the device
    define, options = ('-DSYNTHESIS', '-nowidelut') if name == 'system' else ('', '')
    subprocess.run(['yosys', '-q', '-l', os.path.join(folder, 'yosys.log'), '-p',
                    'read_verilog %s %s; synth_ecp5 -top %s %s -json %s'
                    % (define, ' '.join(sources), top, options, synthesized)],
                   cwd=ROOT, check=True)
    subprocess.run(['nextpnr-ecp5', '--85k', '--package', 'CABGA554', '--speed', '8', '--seed', '1',
                    '--threads', '2', '--json', synthesized, '--lpf', 'constraints/emulator.lpf',
                    '--sdf', os.path.join(folder, 'routed.sdf'), '--write', os.path.join(folder, 'routed.json'),
                    '-q', '-l', os.path.join(folder, 'nextpnr.log')],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return folder


def replace_once(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def run_check(folder, crossings):
    result = subprocess.run([sys.executable, CHECK, '--netlist', os.path.join(folder, 'routed.json'),
                             '--sdf', os.path.join(folder, 'routed.sdf'), '--crossings', crossings],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope='module')
def routed():
    return {name: route(name) for name in DESIGNS}


def test_probe_passes(routed):
    status, out = run_check(routed['probe'], os.path.join(CASES, 'probe.tsv'))
    assert status == 0, out
    for clock in ('clk_core', 'clk_ctrl', 'clk_eth_tx', 'clk_eth_tx_90'):
        assert '\n  %s ' % clock in out
    # IOLOGIC gearbox registers take part on their CLK side
    assert '$tr_io$IOL' in out


def test_fifo_trial_passes(routed):
    status, out = run_check(routed['fifo'], os.path.join(CASES, 'fifo_trial.tsv'))
    assert status == 0, out
    assert 'eth_rxc' in out and 'RAM cells have no arc' in out


def test_fifo_trial_without_a_row_fails(routed, tmp_path):
    with open(os.path.join(CASES, 'fifo_trial.tsv'), encoding='utf-8') as stream:
        rows = [line for line in stream if not line.startswith('eth_rxc\tclk_core\tgray')]
    crossings = tmp_path / 'crossings.tsv'
    crossings.write_text(''.join(rows))
    status, out = run_check(routed['fifo'], str(crossings))
    assert status == 1
    assert 'FAIL unlisted crossing: stream_fifo.write_gray_TRELLIS_FF_Q' in out


def test_fifo_trial_with_a_tight_bound_fails(routed, tmp_path):
    with open(os.path.join(CASES, 'fifo_trial.tsv'), encoding='utf-8') as stream:
        text = stream.read()
    crossings = tmp_path / 'crossings.tsv'
    crossings.write_text(replace_once(text, 'stream_fifo.*write_gray_meta_*\t8.0',
                                        'stream_fifo.*write_gray_meta_*\t0.5'))
    status, out = run_check(routed['fifo'], str(crossings))
    assert status == 1
    assert 'FAIL crossing bound: stream_fifo.write_' in out


def test_crossing_list_covers_the_system_trial(routed):
    status, out = run_check(routed['system'], CROSSINGS)
    assert status == 0, out
    for clock in ('clk_core', 'clk_ctrl', 'clk_eth_tx', 'clk_eth_tx_90', 'eth_rxc'):
        assert '\n  %s ' % clock in out
    # Only a reset row may match nothing, because a domain reset request is
    # a crossing only where the top level drives it from a register.
    unmatched = [row for row in section(out, 'Crossings') if row[-3:] == ['no', 'path', 'matched']]
    assert all(row[2] == 'reset' for row in unmatched), unmatched


# The destination must start with the first text and hold the second one.
@pytest.mark.parametrize('row, unlisted', [
    ('clk_ctrl\tclk_core\treset\t*\tsystem.clocks.core_sync.', ('system.clocks.core_sync.', 'chain_')),
    ('clk_ctrl\tclk_core\treset\t*\tsystem.clocks.line_sync.', ('system.clocks.line_sync.', 'chain_')),
    ('eth_rxc\tclk_ctrl\tlevel\t', ('host.request_fifo.', '.read_control.')),
    ('clk_eth_tx\tclk_ctrl\tgray\thost.transmitter.', ('host.counters_meta_', '')),
])
def test_system_trial_without_a_row_fails(routed, tmp_path, row, unlisted):
    with open(CROSSINGS, encoding='utf-8') as stream:
        lines = stream.readlines()
    kept = [line for line in lines if not line.startswith(row)]
    assert len(kept) == len(lines) - 1
    crossings = tmp_path / 'crossings.tsv'
    crossings.write_text(''.join(kept))
    status, out = run_check(routed['system'], str(crossings))
    assert status == 1
    destinations = [line.split(' to ', 1)[1] for line in out.splitlines()
                    if line.startswith('FAIL unlisted crossing: ')]
    assert any(text.startswith(unlisted[0]) and unlisted[1] in text for text in destinations), out


def section(out, title):
    lines = out.split('\n' + title + '\n', 1)[1].split('\n\n', 1)[0].splitlines()
    return [line.split() for line in lines[1:]]


@pytest.mark.parametrize('name', sorted(DESIGNS))
def test_longest_path_agrees_with_nextpnr(routed, name):
    """Our rebuilt graph must give nextpnr's own critical path for every clock."""
    status, out = run_check(routed[name], DESIGNS[name][2])
    assert status == 0, out
    aliases = {}
    for row in section(out, 'Clocks'):
        aliases[row[0]] = row[0]
        for alias in row[6:]:
            aliases[alias] = row[0]
    longest = {row[0]: row[3] for row in section(out, 'Hold (global clock network at zero delay as in the SDF,'
                                                           ' uncertainty 0.100 ns)')}
    final = {}
    with open(os.path.join(routed[name], 'nextpnr.log'), encoding='utf-8') as stream:
        for line in stream:
            if 'Max frequency for clock' in line:
                clock = line.split("'")[1]
                final[clock] = float(line.split(':')[2].split()[0])
    assert final
    for clock, frequency in final.items():
        ours = float(longest[aliases[clock]])
        assert abs(ours - 1000.0 / frequency) < 0.002, (clock, ours, 1000.0 / frequency)
