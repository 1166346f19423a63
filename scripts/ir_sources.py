import sys
import tomllib

# Feed points of one supply net as the drop analysis reads them: x, y, size and voltage in um
# and volts, from the sign-off configuration's power sources.


def sources(path, net):
    config = tomllib.load(open(path, 'rb'))
    points = config.get('power', {}).get('sources', {}).get(net, [])
    included = config.get('include', [])
    for name in [included] if isinstance(included, str) else included:
        points = points + sources(name, net)
    return points


net = sys.argv[2]
volts = 0.7 if net == 'VDD' else 0.0
points = sources(sys.argv[1], net)
if not points:
    sys.exit(f'no sources for {net} in {sys.argv[1]}')
for layer, x, y in points:
    print(f'{x}, {y}, 0.4, {volts}')
