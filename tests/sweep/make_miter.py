#!/usr/bin/env python3
# Miter of the sweep control and one mutant of it: make_miter.py RTL OUT [FROM TO]
# The original copy carries the ingest environment of make_formal.py without
# its successor check, the mutant copy none, and the top asserts that every
# output of the two is equal outside reset.
import os, re, subprocess, sys, tempfile

# Mutant 26 of the sign-off's mutants check on release 2.0's RTL: bit 2 of
# carry_target inverted in slot 5's compare with the target, where the
# target's phase forms its mask
MUTATION = ('? parity_mask[s] & ((3\'(s) == carry_target) |',
            '? parity_mask[s] & ((3\'(s) == ((s == 5) ? {~carry_target[2], carry_target[1:0]} : carry_target)) |')

# Another mutation can be given as the text to replace and its replacement.
# With --mask the miter is formed inside one copy, on the block that forms
# sweep_mask, which is read only at a phase start: until the two masks differ
# there, the two copies of the full miter hold the same state.
arguments = [a for a in sys.argv[1:] if a != '--mask']
mask_only = len(arguments) != len(sys.argv) - 1
rtl, out = arguments[0], arguments[1]
if len(arguments) == 4:
    MUTATION = (arguments[2], arguments[3])
here = os.path.dirname(os.path.abspath(__file__))
src = open(rtl).read()

# Original with the environment
with tempfile.TemporaryDirectory() as folder:
    formal = os.path.join(folder, 'formal.sv')
    subprocess.run([sys.executable, os.path.join(here, 'make_formal.py'), rtl, formal], check=True)
    original = open(formal).read()
successor = re.compile(r'\n  // An ACTIVE successor of the final boundary is swept between the two\n'
                       r'  // final sweeps\n  always_comb begin\n.*?\n  end\n', re.S)
assert len(successor.findall(original)) == 1, 'successor check not found'
original = successor.sub('\n', original)
assert original.count('module uaru_sweep #(') == 1
original = original.replace('module uaru_sweep #(', 'module uaru_sweep_original #(')

if mask_only:
    block = re.search(r'\n  always_comb begin\n    for \(int s = 0; s < 6; s\+\+\) begin\n      sweep_mask\[s\] = .*?\n  end\n',
                      original, re.S)
    assert block and block.group(0).count(MUTATION[0]) == 1, 'mask block not found'
    mutated = block.group(0).replace('sweep_mask[s]', 'sweep_mask_mutant[s]').replace(*MUTATION)
    check = """
  logic [5:0] sweep_mask_mutant;
%s
  // Same mask at every phase start outside reset
  always_comb begin
    if (!rst && phase_state == PHASE_START) begin
      assert (sweep_mask_mutant == sweep_mask);
    end
  end
""" % mutated
    i = original.rstrip().rfind('endmodule')
    original = original[:i] + check + '\nendmodule\n'
    with open(out, 'w') as f:
        f.write(original.replace('module uaru_sweep_original #(', 'module uaru_sweep #('))
    sys.exit(0)

# Mutant without assertions or environment
assert src.count(MUTATION[0]) == 1, 'mutated expression not found'
mutant = re.sub(r'assert property[^;]*;', '', src).replace(*MUTATION)
mutant = mutant.replace('module uaru_sweep #(', 'module uaru_sweep_mutant #(')

# Ports of the sweep control
header = re.search(r'module uaru_sweep #\((.*?)\) \((.*?)\n\);', src, re.S)
ports = re.findall(r'^\s*(input|output)\s+logic\s*((?:\[[^\]]*\])*)\s*(\w+)', header.group(2), re.M)
assert ports and all(direction in ('input', 'output') for direction, _, _ in ports)
inputs = [(width, name) for direction, width, name in ports if direction == 'input']
outputs = [(width, name) for direction, width, name in ports if direction == 'output']

top = ['module uaru_sweep_miter #(', '  parameter int LOCATORS = 6', ') (']
top += [f'  input logic {width} {name},' for width, name in inputs]
top[-1] = top[-1].rstrip(',')
top += [');', '']
for width, name in outputs:
    top.append(f'  logic {width} {name}_original, {name}_mutant;')
top.append('')
for copy in ('original', 'mutant'):
    top.append(f'  uaru_sweep_{copy} #(.LOCATORS(LOCATORS)) {copy} (')
    connections = [f'    .{name}({name})' for _, name in inputs]
    connections += [f'    .{name}({name}_{copy})' for _, name in outputs]
    top.append(',\n'.join(connections))
    top.append('  );')
    top.append('')
top += ['  // Same outputs outside reset', '  always_comb begin', '    if (!rst) begin']
for _, name in outputs:
    top.append(f'      assert ({name}_original == {name}_mutant);')
top += ['    end', '  end', 'endmodule', '']

with open(out, 'w') as f:
    f.write(original + '\n' + mutant + '\n' + '\n'.join(top))
