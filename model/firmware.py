# ------------------------------------------------------------------
# firmware.py: realistic table set for the halftone lane
# ------------------------------------------------------------------

from fractions import Fraction
from math import floor, gcd

from hts_model import (PLANES_PER_REGION, REGIONS, TETRAHEDRA, WEIGHT_ONE, Tables,
                       outcome_of, to_field)

# The color cube is cut into the six order tetrahedra of the locator's
# regions, each spanned by paper, one primary, one secondary and full
# coverage. Plane 0 of a region runs through the cube diagonal and the
# midpoint of the region's primary-to-secondary edge, plane 1 cuts the
# primary half through that edge and mid grey, and plane 2 cuts the
# secondary half through that edge and light grey. Each region so holds
# four tetrahedra, and faces shared between regions match.

# ==================================================================
# Inks and vertices
# ==================================================================

INKS = ("cyan", "magenta", "yellow", "black", "light_cyan", "light_magenta", "grey", "light_grey")

FULL    = 4095
HALF    = 2048
QUARTER = 1024

REGION_ORDER = ((0, 1, 2), (0, 2, 1), (2, 0, 1), (1, 0, 2), (1, 2, 0), (2, 1, 0))

PAPER     = 0
COVERAGE  = 7
MID_GREY  = 14
LIGHT     = 15


def drop_code(**levels):
    code = 0
    for name, level in levels.items():
        if not 0 <= level <= 3:
            raise ValueError(f"drop level {level} of {name} out of range")
        code |= level << (2 * INKS.index(name))
    return code


def primary_vertex(channel):
    return 1 + channel


def secondary_vertex(first, second):
    return {frozenset((0, 1)): 4, frozenset((0, 2)): 5, frozenset((1, 2)): 6}[frozenset((first, second))]


def edge_vertex(region):
    return 8 + region


def vertex_set():
    colors = [None] * 16
    drops = [None] * 16

    colors[PAPER] = (0, 0, 0)
    drops[PAPER] = 0

    primaries = ("cyan", "magenta", "yellow")
    for channel in range(3):
        color = [0, 0, 0]
        color[channel] = FULL
        colors[primary_vertex(channel)] = tuple(color)
        drops[primary_vertex(channel)] = drop_code(**{primaries[channel]: 3})

    for first, second in ((0, 1), (0, 2), (1, 2)):
        color = [0, 0, 0]
        color[first] = FULL
        color[second] = FULL
        colors[secondary_vertex(first, second)] = tuple(color)
        drops[secondary_vertex(first, second)] = drop_code(**{primaries[first]: 3, primaries[second]: 3})

    colors[COVERAGE] = (FULL, FULL, FULL)
    drops[COVERAGE] = drop_code(black=3, cyan=1)

    # Half-coverage edge points take the light ink of the second channel
    # where there is one, and a medium yellow drop where there is not.
    lights = ("light_cyan", "light_magenta", None)
    for region, (first, second, _) in enumerate(REGION_ORDER):
        color = [0, 0, 0]
        color[first] = FULL
        color[second] = HALF
        colors[edge_vertex(region)] = tuple(color)
        levels = {primaries[first]: 3}
        if lights[second]:
            levels[lights[second]] = 3
        else:
            levels["yellow"] = 2
        drops[edge_vertex(region)] = drop_code(**levels)

    colors[MID_GREY] = (HALF, HALF, HALF)
    drops[MID_GREY] = drop_code(grey=3)
    colors[LIGHT] = (QUARTER, QUARTER, QUARTER)
    drops[LIGHT] = drop_code(light_grey=3)
    return colors, drops


# ==================================================================
# Geometry
# ==================================================================


def subtract(a, b):
    return tuple(a[j] - b[j] for j in range(3))


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def dot(a, b):
    return sum(a[j] * b[j] for j in range(3))


def round_half_up(value):
    return floor(value + Fraction(1, 2))


def plane_through(points, positive):
    normal = cross(subtract(points[1], points[0]), subtract(points[2], points[0]))
    divisor = gcd(*normal)
    normal = tuple(n // divisor for n in normal)
    largest = max(abs(n) for n in normal)
    if largest > 127:
        normal = tuple(round_half_up(Fraction(n * 127, largest)) for n in normal)
    offset = round_half_up(Fraction(sum(dot(normal, p) for p in points), 3))
    if dot(normal, positive) < offset:
        normal = tuple(-n for n in normal)
        offset = -offset
    return normal, offset


def inverse(matrix):
    a = [[Fraction(v) for v in row] for row in matrix]
    determinant = (a[0][0] * (a[1][1] * a[2][2] - a[1][2] * a[2][1])
                   - a[0][1] * (a[1][0] * a[2][2] - a[1][2] * a[2][0])
                   + a[0][2] * (a[1][0] * a[2][1] - a[1][1] * a[2][0]))
    if determinant == 0:
        raise ValueError("flat tetrahedron")
    cofactor = [[(a[(r + 1) % 3][(c + 1) % 3] * a[(r + 2) % 3][(c + 2) % 3]
                  - a[(r + 1) % 3][(c + 2) % 3] * a[(r + 2) % 3][(c + 1) % 3]) for c in range(3)]
                for r in range(3)]
    return [[cofactor[c][r] / determinant for c in range(3)] for r in range(3)]


def barycentric_matrix(corners):
    origin = corners[0]
    edges = [subtract(corners[k + 1], origin) for k in range(3)]
    columns = [[edges[k][j] for k in range(3)] for j in range(3)]
    rows = inverse(columns)
    matrix = tuple(tuple(round_half_up(rows[k][j] * WEIGHT_ONE) for j in range(3)) for k in range(3))
    for row in matrix:
        for entry in row:
            to_field(entry, 10)
    return matrix


def centroid(points):
    return tuple(round_half_up(Fraction(sum(p[j] for p in points), len(points))) for j in range(3))


# ==================================================================
# Table set
# ==================================================================


def region_tetrahedra(region):
    first, second, _ = REGION_ORDER[region]
    primary = primary_vertex(first)
    secondary = secondary_vertex(first, second)
    edge = edge_vertex(region)
    return ((PAPER, MID_GREY, primary, edge),
            (MID_GREY, COVERAGE, primary, edge),
            (PAPER, LIGHT, edge, secondary),
            (LIGHT, COVERAGE, edge, secondary))


def realistic_tables():
    colors, drops = vertex_set()
    tables = Tables()
    tables.vertex_color = list(colors)
    tables.vertex_drop = list(drops)

    for region in range(REGIONS):
        first, second, _ = REGION_ORDER[region]
        primary = colors[primary_vertex(first)]
        secondary = colors[secondary_vertex(first, second)]
        edge = colors[edge_vertex(region)]
        planes = (plane_through((colors[PAPER], colors[COVERAGE], edge), secondary),
                  plane_through((primary, edge, colors[MID_GREY]), colors[COVERAGE]),
                  plane_through((edge, secondary, colors[LIGHT]), colors[COVERAGE]))
        tables.plane_a[region] = [plane[0] for plane in planes]
        tables.plane_d[region] = [plane[1] for plane in planes]

        for outcome in range(8):
            p0 = outcome & 1
            p1 = (outcome >> 1) & 1
            p2 = (outcome >> 2) & 1
            tables.map[region][outcome] = 4 * region + (2 + p2 if p0 else p1)

        for index, vertices in enumerate(region_tetrahedra(region)):
            tetrahedron = 4 * region + index
            tables.tetra[tetrahedron] = vertices
            tables.matrix[tetrahedron] = barycentric_matrix([colors[v] for v in vertices])

    for tetrahedron in range(TETRAHEDRA):
        inside = centroid([colors[v] for v in tables.tetra[tetrahedron]])
        region = tetrahedron // 4
        if tables.map[region][outcome_of(tables, region, inside)] != tetrahedron:
            raise ValueError(f"tetrahedron {tetrahedron} does not hold its own centroid")
    tables.validate()
    return tables


if __name__ == "__main__":
    realistic = realistic_tables()
    for region in range(REGIONS):
        for plane in range(PLANES_PER_REGION):
            print(f"plane {region}.{plane}: a {realistic.plane_a[region][plane]} d {realistic.plane_d[region][plane]}")
    for tetrahedron in range(TETRAHEDRA):
        print(f"tetrahedron {tetrahedron:2}: V {realistic.tetra[tetrahedron]} M {realistic.matrix[tetrahedron]}")
