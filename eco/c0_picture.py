import argparse
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument('--png', required=True)
parser.add_argument('--marks', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

width, height = map(int, subprocess.check_output(['identify', '-format', '%w %h', args.png]).split())
rows = [line.split() for line in open(args.marks)]
if not rows or rows[0][0] != 'die':
    raise SystemExit(f'c0-picture: {args.marks} does not start with the die')
x0, y0, x1, y1 = map(float, rows[0][1:])

# PIXELS
# The picture is drawn at 0.1 um a pixel with the die centred, so the margins are what is left over.
scale = 10.0
margin_x = (width - (x1 - x0) * scale) / 2
margin_y = (height - (y1 - y0) * scale) / 2
if margin_x < 0 or margin_y < 0:
    raise SystemExit(f'c0-picture: a {width} x {height} picture cannot hold the die at 0.1 um a pixel')

circles = {'spare': [], 'patch': []}
for kind, x, y in rows[1:]:
    px = margin_x + (float(x) - x0) * scale
    py = height - margin_y - (float(y) - y0) * scale
    circles[kind].append(f'circle {px:.0f},{py:.0f} {px + 6:.0f},{py:.0f}')
if not circles['patch'] or not circles['spare']:
    raise SystemExit('c0-picture: no patch cell or no spare cell to mark')

# MARKS
# Spare cells in yellow, the patch's cells in magenta on top.
subprocess.check_call(['convert', args.png, '-fill', 'none', '-strokewidth', '3',
                       '-stroke', 'yellow', '-draw', ' '.join(circles['spare']),
                       '-stroke', 'magenta', '-draw', ' '.join(circles['patch']), args.out])
print(f"c0-picture: {len(circles['patch'])} patch cells and {len(circles['spare'])} spare cells marked in {args.out}")
