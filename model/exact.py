"""Exact rational box test on the stored record values."""

from fractions import Fraction


def box_frame(quaternion):
    """Rows of R^T for the normalized stored quaternion."""
    w, x, y, z = (Fraction(v, 512) for v in quaternion)
    norm = w * w + x * x + y * y + z * z
    if norm == 0:
        raise ValueError("zero quaternion")
    rows = ((w * w + x * x - y * y - z * z, 2 * (x * y + w * z), 2 * (x * z - w * y)),
            (2 * (x * y - w * z), w * w - x * x + y * y - z * z, 2 * (y * z + w * x)),
            (2 * (x * z + w * y), 2 * (y * z - w * x), w * w - x * x - y * y + z * z))
    return tuple(tuple(value / norm for value in row) for row in rows)


def norm_squared(quaternion):
    return Fraction(sum(v * v for v in quaternion), 1 << 18)


def exact_box_test(ray, box):
    """(hit, entry) of the closed ray segment against the closed box, entry exact."""
    rows = box_frame(box.quaternion)
    offset = [ray.origin[j] - box.center[j] for j in range(3)]
    direction = [Fraction(d, 1 << 15) for d in ray.direction]
    entry = Fraction(ray.t_min)
    exit_distance = Fraction(ray.t_max)

    for i in range(3):
        position = sum(rows[i][j] * offset[j] for j in range(3))
        velocity = sum(rows[i][j] * direction[j] for j in range(3))
        extent = box.extent[i]
        if velocity == 0:
            if abs(position) > extent:
                return False, None
            continue
        first = (-extent - position) / velocity
        second = (extent - position) / velocity
        entry = max(entry, min(first, second))
        exit_distance = min(exit_distance, max(first, second))

    if entry <= exit_distance:
        return True, entry
    return False, None
