# ===========================================================================
# wire_geometry.py  Shapes of a routed wire from OpenDB
# ===========================================================================
import odb

Decoder = odb.dbWireDecoder


# ---------------------------------------------------------------------------
# Wire geometry
# ---------------------------------------------------------------------------
# A regular wire's segment has the width of its layer, or of its
# non-default rule on that layer, and extends half that width past each
# point unless the point gives its own extension. Patches lie relative to
# the point before them. Virtual and short paths start at their first
# point, with no geometry back to the junction. Widths of the kit's layers
# and rules are even, so width >> 1 is exact.


def segment_box(start, end, width):
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    half = width >> 1
    ext0 = half if ext0 is None else ext0
    ext1 = half if ext1 is None else ext1
    if y0 == y1:
        if x0 > x1:
            x0, x1, ext0, ext1 = x1, x0, ext1, ext0
        return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, ext0, ext1 = y1, y0, ext1, ext0
        return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
    raise ValueError(f"diagonal segment {start} {end}")


# The decoder's getRect takes its results as references, which Python
# cannot pass, so a patch's offsets are read from the wire's raw operations:
# an operation 14 (RECT) with its three operands, in the decoder's order.
# A mask colour (operations 16 and 17 with a nonzero operand) is refused,
# since neither the held shapes nor the copy would keep it.
def wire_rects(wire):
    rects = []
    for index in range(wire.length()):
        operation = wire.getOpcode(index) & 0x1F
        if operation == 14:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
        elif operation in (16, 17) and wire.getData(index):
            raise ValueError(f"mask colour on {wire.getNet().getName()}")
    return rects


def wire_shapes(wire):
    """Segments and patches as (kind, layer, box), vias as ('via', via, x, y)."""
    rects = iter(wire_rects(wire))
    decoder = Decoder()
    decoder.begin(wire)
    shapes = []
    rule = None
    last = None
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            rule = None
            last = None
        elif opcode == Decoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            layer = decoder.getLayer()
            if last is not None and (x, y) != last[:2]:
                layer_rule = rule.getLayerRule(layer) if rule else None
                width = layer_rule.getWidth() if layer_rule else layer.getWidth()
                shapes.append(("segment", layer, segment_box(last, (x, y, ext), width)))
            elif last is not None and ext is None:
                ext = last[2]
            last = (x, y, ext)
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            shapes.append(("via", via, last[0], last[1]))
            last = (last[0], last[1], None)
        elif opcode == Decoder.RECT:
            dx0, dy0, dx1, dy1 = next(rects)
            shapes.append(("rect", decoder.getLayer(),
                           (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
        opcode = decoder.next()
    return shapes
