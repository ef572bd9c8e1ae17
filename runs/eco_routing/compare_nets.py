# Routed net comparison

import re
import sys


# Read each net's routed statements from a DEF, in an order of their own
def read_nets(path):
    text = open(path).read()
    section = text[text.index('\nNETS '):text.index('END NETS')]
    section = section[section.index('\n', 1):]
    nets = {}
    for match in re.finditer(r'\n    - (\S+)(.*?) ;', section, re.S):
        body = match.group(2)
        start = body.find('+ ROUTED')
        if start < 0:
            nets[match.group(1)] = []
        else:
            nets[match.group(1)] = sorted(re.split(r'\s*NEW\s*', ' '.join(body[start:].split())))
    return nets


# Compare each variant with the original
original = read_nets('orig.def')
print(f'compare_nets: {len(original)} nets in orig.def', flush=True)
for variant in sys.argv[1:]:
    nets = read_nets(variant + '.def')
    changed = [name for name in original if name in nets and original[name] != nets[name]]
    new = [name for name in nets if name not in original]
    print(variant, 'nets', len(original), len(nets), 'changed', len(changed), 'new', len(new), changed[:30])
