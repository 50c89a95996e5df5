import importlib.util
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / 'scripts' / 'eco_patch.py'
CASES = ROOT / 'tests' / 'cases' / 'eco_patch'
LIBS = ['--lib', str(CASES / 'cells.lib'), '--box-lib', str(CASES / 'box.lib')]
IGNORED = []

spec = importlib.util.spec_from_file_location('eco_patch', SCRIPT)
eco_patch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_patch)


def tcl_word(text):
    return '{' + text + '}'


def write_database(netlist_path, path):
    """The old netlist as calls to the odb stand-in."""
    models = eco_patch.load_libraries([str(CASES / 'cells.lib')], [str(CASES / 'box.lib')])
    netlist = eco_patch.parse_verilog(str(netlist_path), models)
    lines = [f'mock_module {netlist.module}']
    for name, model in sorted(models.items()):
        pins = []
        for pin in model.inputs:
            for bit in model.pin_bits(pin):
                kind = 'CLOCK' if pin in model.clock_pins else 'SIGNAL'
                pins.append(f'{tcl_word(bit)} INPUT {kind}')
        for pin in model.outputs:
            for bit in model.pin_bits(pin):
                pins.append(f'{tcl_word(bit)} OUTPUT SIGNAL')
        kind = 'CORE_ANTENNACELL' if 'antenna' in name else 'CORE_SPACER' if model.kind == 'physical' else 'CORE'
        lines.append(f'mock_master {name} {kind} {{{" ".join(pins)}}}')
    nets = set(netlist.port_nets.values())
    for instance in netlist.instances.values():
        nets.update(instance.conns.values())
    for net in sorted(nets):
        lines.append(f'mock_net {tcl_word(net)}')
    for bit in netlist.port_order:
        lines.append(f'mock_port {tcl_word(bit)} {netlist.ports[bit].upper()} {tcl_word(netlist.port_nets[bit])}')
    for instance in netlist.instances.values():
        pins = ' '.join(f'{tcl_word(pin)} {tcl_word(net)}' for pin, net in sorted(instance.conns.items()))
        lines.append(f'mock_inst {tcl_word(instance.name)} {instance.master} {{{pins}}}')
    Path(path).write_text('\n'.join(lines) + '\n')


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, timeout=60)


def patch(tmp_path, new='new.v'):
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(CASES / new), *LIBS, *IGNORED,
                 '--patterns', '1024', '--tcl', str(tmp_path / 'patch.tcl'), '--json', str(tmp_path / 'patch.json'))
    return result


def apply(tmp_path, patch_tcl):
    write_database(CASES / 'old.v', tmp_path / 'database.tcl')
    return subprocess.run(['tclsh', str(CASES / 'odb_mock.tcl'), str(tmp_path / 'database.tcl'), str(patch_tcl),
                           str(tmp_path / 'eco.v')], capture_output=True, text=True, timeout=60)


def check(tmp_path, eco):
    return run('check', '--eco', str(eco), '--new', str(CASES / 'new.v'), *LIBS, *IGNORED, '--patterns', '1024',
               '--report', str(tmp_path / 'patch.json'))


needs_tclsh = pytest.mark.skipif(shutil.which('tclsh') is None, reason='tclsh is not installed')


def test_patch_report(tmp_path):
    result = patch(tmp_path)
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / 'patch.json').read_text())
    assert [item['name'] for item in report['changed_registers']] == ['r0_reg[0]$_DFF_PN0_']
    assert report['changed_box_pins'] == [] and report['changed_ports'] == []
    (register,) = report['new_registers']
    assert register['name'] == 'r2_reg[0]$_DFFE_PN0P_'
    assert register['master'] == 'sg13g2_sdfrbpq_1'
    assert register['clock_source']['kind'] == 'gate' and register['clock_source']['name'] == 'u_gate.u_cell'
    assert register['pins']['SCE'] == 'scan_en' and register['pins']['RESET_B'] == 'rst_n'
    assert register['pins']['SCD'] == register['pins']['Q']
    assert 'CLK' not in register['pins']
    assert report['clock_sources']['gate u_gate.u_cell']['old_leaf_nets'] == {'gclk': 1}
    assert sorted(report['cells_copied_by_master']) == ['sg13g2_and2_1', 'sg13g2_mux2_1', 'sg13g2_nand2_1']
    assert sorted(item['name'] for item in report['cells_removed']) == ['_10_', 'hold1']
    assert sorted(report['nets_removed']) == ['_01_', 'net4']
    # Buffered copies of the inputs stand in for the ports, so no logic is copied for them.
    assert {'net1', 'net2', 'net3'} <= set(report['old_nets_connected'])
    assert 'a' not in report['old_nets_connected']


@needs_tclsh
def test_patched_database_matches_new(tmp_path):
    assert patch(tmp_path).returncode == 0
    applied = apply(tmp_path, tmp_path / 'patch.tcl')
    assert applied.returncode == 0, applied.stdout + applied.stderr
    assert 'diodes 1' in applied.stdout
    result = check(tmp_path, tmp_path / 'eco.v')
    assert result.returncode == 0, result.stdout + result.stderr
    assert 'eco_check: PASS' in result.stdout
    assert 'open clock pin' in result.stdout


@needs_tclsh
def test_swapped_connection_fails(tmp_path):
    assert patch(tmp_path).returncode == 0
    text = (tmp_path / 'patch.tcl').read_text()
    swapped = re.sub(r'(eco_cell eco_\d+ sg13g2_mux2_1 \{A0 )(\S+)( A1 )(\S+)', r'\g<1>\4\g<3>\2', text)
    assert swapped != text
    (tmp_path / 'swapped.tcl').write_text(swapped)
    applied = apply(tmp_path, tmp_path / 'swapped.tcl')
    assert applied.returncode == 0, applied.stdout + applied.stderr
    result = check(tmp_path, tmp_path / 'eco.v')
    assert result.returncode == 1
    assert 'FAIL r2_reg[0]$_DFFE_PN0P_/D differs' in result.stdout


@needs_tclsh
def test_unpatched_database_fails(tmp_path):
    assert patch(tmp_path).returncode == 0
    result = check(tmp_path, CASES / 'old.v')
    assert result.returncode != 0


def test_same_design_needs_no_patch(tmp_path):
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(CASES / 'old.v'), *LIBS, *IGNORED,
                 '--patterns', '256', '--tcl', str(tmp_path / 'patch.tcl'), '--json', str(tmp_path / 'patch.json'))
    assert result.returncode == 0, result.stderr
    counts = json.loads((tmp_path / 'patch.json').read_text())['counts']
    assert counts['changed_registers'] == 0 and counts['cells_added'] == 0 and counts['cells_removed'] == 0


def test_register_only_in_old_is_an_error(tmp_path):
    text = (CASES / 'new.v').read_text().replace('r1_reg$_DFFE_PN0P_', 'r1_renamed')
    (tmp_path / 'renamed.v').write_text(text)
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(tmp_path / 'renamed.v'), *LIBS, *IGNORED,
                 '--patterns', '256', '--tcl', str(tmp_path / 'patch.tcl'), '--json', str(tmp_path / 'patch.json'))
    assert result.returncode == 2
    assert 'registers only in the old netlist: r1_reg$_DFFE_PN0P_' in result.stderr


def test_suffix_rule_is_reported(tmp_path):
    text = (CASES / 'new.v').read_text().replace('r1_reg$_DFFE_PN0P_', 'r1_reg$_DFF_PN0_')
    (tmp_path / 'suffix.v').write_text(text)
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(tmp_path / 'suffix.v'), *LIBS, *IGNORED,
                 '--patterns', '256', '--tcl', str(tmp_path / 'patch.tcl'), '--json', str(tmp_path / 'patch.json'))
    assert result.returncode == 0, result.stderr
    rules = json.loads((tmp_path / 'patch.json').read_text())['rules']
    assert any('r1_reg$_DFF_PN0_' in rule and 'without the synthesis suffix' in rule for rule in rules)


def test_cell_without_a_model_is_an_error(tmp_path):
    text = (CASES / 'new.v').read_text().replace('sg13g2_buf_1 _24_', 'sg13g2_ebufn_2 _24_').replace(
        '.A(r1)\n  );', '.A(r1),\n    .TE_B(sel)\n  );').replace('.X(y),', '.Z(y),')
    (tmp_path / 'tristate.v').write_text(text)
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(tmp_path / 'tristate.v'), *LIBS, *IGNORED,
                 '--patterns', '256', '--tcl', str(tmp_path / 'patch.tcl'), '--json', str(tmp_path / 'patch.json'))
    assert result.returncode == 2
    assert 'cannot model sg13g2_ebufn_2' in result.stderr


def test_flag_form_and_macro_views_in_lib(tmp_path):
    libs = ['--lib', str(CASES / 'cells.lib'), '--lib', str(CASES / 'box.lib')]
    result = run('--old', str(CASES / 'old.v'), '--new', str(CASES / 'new.v'), *libs, '--patterns', '1024',
                 '--tcl', str(tmp_path / 'flag.tcl'), '--json', str(tmp_path / 'flag.json'))
    assert result.returncode == 0, result.stderr
    assert patch(tmp_path).returncode == 0
    assert (tmp_path / 'flag.tcl').read_text() == (tmp_path / 'patch.tcl').read_text()
    result = run('--check', str(CASES / 'old.v'), '--new', str(CASES / 'new.v'), *libs, '--patterns', '1024')
    assert result.returncode == 1
    assert 'r0_reg[0]$_DFF_PN0_/D differs' in result.stdout


def test_scan_outputs_are_left_alone_by_default(tmp_path):
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(CASES / 'new.v'), *LIBS, '--compare-scan',
                 '--patterns', '1024', '--tcl', str(tmp_path / 'scan.tcl'), '--json', str(tmp_path / 'scan.json'))
    assert result.returncode == 0, result.stderr
    assert json.loads((tmp_path / 'scan.json').read_text())['changed_ports'] == ['port scan_out']
    assert patch(tmp_path).returncode == 0
    report = json.loads((tmp_path / 'patch.json').read_text())
    assert report['changed_ports'] == []
    assert 'output ports matching scan_out* are not compared' in report['rules']


def test_forced_register_is_patched_without_reuse(tmp_path):
    # r1_reg keeps its next state from old to new, so only the option patches it.
    kept = 'r1_reg$_DFFE_PN0P_'
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(CASES / 'new.v'), *LIBS, *IGNORED,
                 '--patterns', '1024', '--no-reuse', '--force-changed', 'r1_reg*',
                 '--tcl', str(tmp_path / 'patch.tcl'), '--json', str(tmp_path / 'patch.json'))
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / 'patch.json').read_text())
    assert report['forced_registers'] == [kept]
    assert report['counts']['old_nets_reused'] == 0


def test_forced_pattern_that_matches_nothing_is_an_error(tmp_path):
    result = run('patch', '--old', str(CASES / 'old.v'), '--new', str(CASES / 'new.v'), *LIBS, *IGNORED,
                 '--patterns', '256', '--force-changed', 'no_such_reg*',
                 '--tcl', str(tmp_path / 'patch.tcl'), '--json', str(tmp_path / 'patch.json'))
    assert result.returncode == 2 and 'matches no register' in result.stderr
