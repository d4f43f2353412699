import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
DESIGN = os.path.join(ROOT, 'tests', 'cases', 'flow', 'lut_sites.v')
SUMMARY = os.path.join(ROOT, 'flow', 'utilization.py')

# Suffixes that the packer gives the TRELLIS_COMB halves of a synthesized cell.
SPLIT_SUFFIX = re.compile(r'\$(CCU2_COMB|DPRAM_COMB|RAMW_BLOCK)\d+$')


def run(command, folder):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, '%s failed:\n%s%s' % (command[0], result.stdout[-3000:], result.stderr[-3000:])
    return result.stdout


@pytest.fixture(scope='module')
def flow(tmp_path_factory):
    for tool in ('yosys', 'nextpnr-ecp5'):
        assert shutil.which(tool), '%s is not on PATH, so the LUT-site count cannot be checked' % tool
    folder = str(tmp_path_factory.mktemp('lut_sites'))

    # synthesis and stat as in flow/synth.sh
    run(['yosys', '-q', '-l', 'yosys.log', '-p',
         'read_verilog -DSYNTHESIS %s; synth_ecp5 -top emulator_top -nowidelut -json synth.json; '
         'tee -o utilization.txt stat' % DESIGN], folder)
    summary = run([sys.executable, SUMMARY, os.path.join(folder, 'utilization.txt')], folder)

    run(['nextpnr-ecp5', '--85k', '--package', 'CABGA554', '--speed', '8', '--pack-only',
         '--json', 'synth.json', '--write', 'packed.json', '-l', 'pack.log'], folder)

    with open(os.path.join(folder, 'utilization.txt'), encoding='utf-8') as stream:
        stat = stream.read()
    with open(os.path.join(folder, 'pack.log'), encoding='utf-8') as stream:
        log = stream.read()
    with open(os.path.join(folder, 'synth.json'), encoding='utf-8') as stream:
        synthesized = json.load(stream)['modules']['emulator_top']['cells']
    with open(os.path.join(folder, 'packed.json'), encoding='utf-8') as stream:
        packed = list(json.load(stream)['modules'].values())[0]['cells']
    return {'summary': summary, 'stat': stat, 'log': log, 'synthesized': synthesized, 'packed': packed}


def stat_count(stat, cell):
    found = re.findall(r'^\s+(\d+)\s+%s\s*$' % re.escape(cell), stat, re.M)
    assert len(found) == 1, 'no single %s count in the stat report' % cell
    return int(found[0])


def summary_sites(summary):
    found = re.findall(r'^LUT sites in all\s+(\d+)\b', summary, re.M)
    assert len(found) == 1, 'no "LUT sites in all" row in the summary:\n' + summary
    return int(found[0])


def packed_comb(log):
    found = re.findall(r'^Info:\s+TRELLIS_COMB:\s+(\d+)/\s*\d+', log, re.M)
    assert len(found) == 1, 'no TRELLIS_COMB line in the device utilisation of the pack log'
    return int(found[0])


def test_design_holds_every_kind(flow):
    assert stat_count(flow['stat'], 'TRELLIS_DPR16X4') >= 3
    assert stat_count(flow['stat'], 'LUT4') >= 10
    assert stat_count(flow['stat'], 'CCU2C') >= 4


def test_dpr16x4_takes_six_lut_positions(flow):
    rams = stat_count(flow['stat'], 'TRELLIS_DPR16X4')
    modes = {}
    ramw = 0
    for cell in flow['packed'].values():
        if cell['type'] == 'TRELLIS_COMB':
            mode = cell['parameters'].get('MODE', 'LOGIC')
            modes[mode] = modes.get(mode, 0) + 1
        ramw += cell['type'] == 'TRELLIS_RAMW'
    assert modes.get('DPRAM', 0) == 4 * rams, modes
    assert modes.get('RAMW_BLOCK', 0) == 2 * rams, modes
    assert ramw == rams


def test_lut_sites_match_packed_comb(flow):
    sites = summary_sites(flow['summary'])
    total = packed_comb(flow['log'])
    combs = [name for name, cell in flow['packed'].items() if cell['type'] == 'TRELLIS_COMB']
    assert len(combs) == total, 'pack log and packed netlist disagree on TRELLIS_COMB'

    # The packer adds a feed-in and a feed-out CCU2C to every carry chain and
    # a driver for each constant. They are not in the synthesized netlist, so
    # the summary cannot see them and they are left out of the comparison.
    inserted = [name for name in combs if SPLIT_SUFFIX.sub('', name) not in flow['synthesized']]
    assert all(name.startswith(('$nextpnr_CCU2C', '$PACKER_')) for name in inserted), inserted
    assert sites == total - len(inserted), (
        'summary gives %d LUT sites, the packer placed %d TRELLIS_COMB of which %d it inserted (%s)'
        % (sites, total, len(inserted), ', '.join(sorted(inserted))))
