import sys

from schedule import line_postponing_schedule, lowest_rows
from twite_ldc_model import (
    Config,
    Mesh,
    filter_sample,
    interpolate,
    output_beats,
    pixel_behind,
    render_frame,
    run_streams,
    source_coordinate,
    split_coordinate,
    status_value,
)

IDENTITY_H = [[0, 256, 0, 0]] * 16
IDENTITY_V4 = [[0, 256, 0, 0]] * 16


def flat_mesh(width, height, mesh_log2, dx=0, dy=0, tag=0):
    spacing = 1 << mesh_log2
    columns = -(-width // spacing) + 1
    rows = -(-height // spacing) + 1
    return Mesh(tag, width, height, mesh_log2, [[(dx, dy)] * columns for _ in range(rows)])


def small_config(hcoef=IDENTITY_H, vcoef=IDENTITY_V4, width=64, height=16, border=0x77, tag=0):
    return Config(tag=tag, border=border, width=width, height=height, first_line=0, mesh_log2=3,
                  hcoef=hcoef, vcoef=vcoef)


def ramp_image(width, height):
    return [bytes((5 * c + 7 * r) & 0xff for c in range(width)) for r in range(height)]


# COORDINATES

def test_rounding_half_up():
    assert interpolate(0, 1, 0, 0, 4, 0, 3) == 1
    assert interpolate(0, -1, 0, 0, 4, 0, 3) == 0
    assert interpolate(0, 3, 0, 0, 4, 0, 3) == 2
    assert interpolate(0, -3, 0, 0, 4, 0, 3) == -1
    assert interpolate(0, 0, 0, 2, 4, 4, 3) == 1


def test_coordinate_from_mesh():
    mesh = flat_mesh(64, 16, 3)
    mesh.points[0][1] = (1, 0)
    assert source_coordinate(mesh, 4, 0) == (65, 0)
    assert source_coordinate(mesh, 12, 0) == (193, 0)
    assert source_coordinate(mesh, 8, 0) == (129, 0)


def test_halfway_at_spacing_8():
    mesh = flat_mesh(64, 16, 3)
    mesh.points[0][1] = (1, -1)
    assert source_coordinate(mesh, 4, 0) == (65, 0)
    mesh.points[0][1] = (-1, 1)
    assert source_coordinate(mesh, 4, 0) == (64, 1)

    # dx 15 and 16 meet at 15.5, which rounds up to the next integer position
    mesh = flat_mesh(64, 16, 3, dx=15)
    for row in mesh.points:
        row[1] = (16, 0)
    assert split_coordinate(*source_coordinate(mesh, 4, 0)) == (5, 0, 0, 0)
    assert split_coordinate(*source_coordinate(mesh, 3, 0)) == (3, 0, 15, 0)


def test_negative_displacement():
    mesh = flat_mesh(64, 16, 3, dx=-24, dy=-40)
    sx, sy = source_coordinate(mesh, 0, 0)
    assert (sx, sy) == (-24, -40)
    assert split_coordinate(sx, sy) == (-2, -3, 8, 8)


# FILTER

def test_identity_kernel_returns_sample():
    neighbourhood = [[10 * k + m for m in range(4)] for k in range(4)]
    assert filter_sample(neighbourhood, 5, 9, IDENTITY_H, IDENTITY_V4) == 11


def test_clamp_and_rounding():
    white = [[255] * 4 for _ in range(4)]
    assert filter_sample(white, 0, 0, [[0, 511, 0, 0]] * 16, IDENTITY_V4) == 255
    assert filter_sample(white, 0, 0, [[0, -256, 0, 0]] * 16, IDENTITY_V4) == 0
    three = [[3] * 4 for _ in range(4)]
    assert filter_sample(three, 0, 0, [[0, 128, 0, 0]] * 16, IDENTITY_V4) == 2
    assert filter_sample(three, 0, 0, [[0, 128, 0, 0]] * 16, [[0, -128, 0, 0]] * 16) == 0


def test_no_clamp_between_passes():
    sharpen = [[-16, 144, 144, -16]] * 16

    # Four vertical taps: sums -20, 100, 100, -20, then (320 + 28800 + 320 + 128) >> 8
    four = [[160, 100, 100, 160], [0, 100, 100, 0], [0, 100, 100, 0], [160, 100, 100, 160]]
    assert filter_sample(four, 0, 0, sharpen, sharpen) == 115

    # The same sums from two vertical taps, -32 and 288
    two = [[-32, 288]] * 16
    assert filter_sample([[160, 100, 100, 160], [0, 100, 100, 0]], 0, 0, sharpen, two) == 115

    # (255 x 288 + 128) >> 8 = 287 above 255, then (-9184 + 28800 + 128) >> 8
    assert filter_sample([[0, 100, 100, 0], [255, 100, 100, 255]], 0, 0, sharpen, two) == 77


def test_vertical_rounding_is_arithmetic():
    # v_m passes through a coefficient of -1.0, so out = -v_m for v_m <= 0
    negate = [[0, 0, -256, 0]] * 16
    two = [[-32, 288]] * 16
    assert filter_sample([[4] * 4, [0] * 4], 0, 0, negate, two) == 0
    assert filter_sample([[5] * 4, [0] * 4], 0, 0, negate, two) == 1
    assert filter_sample([[12] * 4, [0] * 4], 0, 0, negate, two) == 1
    assert filter_sample([[13] * 4, [0] * 4], 0, 0, negate, two) == 2


def test_coefficient_sign_uses_ten_bits():
    words = small_config().packet()
    words[1] |= 0xfc00
    decoded = Config.decode(words, 4)
    assert decoded.hcoef[0][0] == 0


# BORDERS AND WINDOW

def test_border_columns_and_rows():
    image = ramp_image(64, 16)
    left = render_frame(small_config(hcoef=[[256, 0, 0, 0]] * 16), flat_mesh(64, 16, 3), image)
    assert left.lines[3][0] == 0x77
    assert left.lines[3][1] == image[3][0]
    right = render_frame(small_config(hcoef=[[0, 0, 0, 256]] * 16), flat_mesh(64, 16, 3), image)
    assert right.lines[3][62] == 0x77
    assert right.lines[3][61] == image[3][63]
    top = render_frame(small_config(vcoef=[[256, 0, 0, 0]] * 16), flat_mesh(64, 16, 3), image)
    assert top.lines[0] == bytes([0x77]) * 64
    assert not (left.underflow or left.overflow or top.underflow or top.overflow)


def test_zero_mesh_copies_input():
    image = ramp_image(64, 16)
    assert render_frame(small_config(), flat_mesh(64, 16, 3), image).lines == image


def test_window_underflow_and_overflow():
    image = ramp_image(64, 48)
    config = small_config(width=64, height=48)
    mesh = flat_mesh(64, 48, 3)
    mesh.advance[0] = 3
    result = render_frame(config, mesh, image)
    assert result.underflow and result.overflow
    assert result.lines[2][5] == 0x77
    assert result.lines[3][5] == image[3][5]
    assert result.lines[34][5] == image[34][5]
    assert result.lines[35][5] == 0x77


# STREAM FORMATS

def test_configuration_fields():
    config = Config(tag=0x12, border=0x34, width=1920, height=32, first_line=0x60, mesh_log2=4,
                    hcoef=[[-16, 144, 144, -16]] * 16, vcoef=[[1, 2, 3, -4]] * 16)
    words = config.packet()
    assert len(words) == 17
    assert words[0] == 0x4_0060_0020_0780_3412
    assert (words[1] >> 16) & 0xffff == 144
    assert words[1] & 0xffff == 0xfff0
    assert (words[10] >> 48) & 0xffff == 0xfffc
    assert Config.decode(words, 4).__dict__ == config.__dict__


def test_short_packet_keeps_coefficients():
    previous = small_config(vcoef=[[1, 2, 3, 4]] * 16)
    words = small_config().packet()[:9]
    assert Config.decode(words, 4, previous).vcoef == previous.vcoef


def test_schedule_field_order():
    mesh = flat_mesh(64, 16, 3)
    mesh.advance[:4] = [1, 2, 3, 0]
    beats = mesh.beats()
    assert beats[0] == (1, 0, 0)
    assert beats[6] == (0, 0, 0x39)
    assert beats[7] == (0, 1, 0)

    wide = flat_mesh(64, 64, 6)
    wide.advance[32] = 2
    wide.advance[63] = 3
    assert wide.beats()[2] == (0, 0, 0)
    assert wide.beats()[3] == (0, 1, 0xc000000000000002)


def test_point_order():
    mesh = flat_mesh(64, 16, 3)
    mesh.points[0][0] = (-1, 2)
    mesh.points[0][1] = (3, -4)
    assert mesh.beats()[1][2] == 0xfffc_0003_0002_ffff
    assert Mesh.decode(mesh.beats(), 64, 16, 3).points == mesh.points


def test_output_markers():
    beats = output_beats([bytes(range(32)), bytes(32)])
    assert [(tuser, tlast) for tuser, tlast, _ in beats] == [(1, 0), (0, 1), (0, 0), (0, 1)]
    assert beats[0][2] & 0xff == 0 and beats[1][2] & 0xff == 16


def test_line_postponing_schedule():
    mesh = flat_mesh(64, 16, 3, dy=32)
    assert line_postponing_schedule(mesh, 0, 4) == [1] * 15 + [0]
    jump = flat_mesh(64, 16, 3, dy=160)
    assert line_postponing_schedule(jump, 0, 4)[:5] == [3, 3, 3, 3, 1]


def test_schedule_rounds_like_the_engine():
    # dy is -1 on even grid rows and 0 on odd ones. At fy = 4 the offset is -1/32 pixel, which
    # rounds up to 0, so line 4 needs row 4 and not row 3, and the schedule retires row 3 there.
    mesh = flat_mesh(64, 16, 3)
    for j, row in enumerate(mesh.points):
        for i in range(len(row)):
            row[i] = (0, -1 if j % 2 == 0 else 0)
    assert source_coordinate(mesh, 0, 4) == (0, 64)
    assert source_coordinate(mesh, 0, 3) == (0, 47)
    assert lowest_rows(mesh, 2) == [0, 0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 12, 13, 14]
    assert line_postponing_schedule(mesh, 0, 2) == [0, 0, 1, 1, 2] + [1] * 8 + [0, 1, 1]

    mesh.advance = line_postponing_schedule(mesh, 0, 2)
    image = ramp_image(64, 16)
    config = small_config(vcoef=[[128, 128]] * 16)
    result = render_frame(config, mesh, image)
    assert not (result.underflow or result.overflow)


# FRAME SEQUENCING

def test_tag_order():
    assert pixel_behind(5, 6)
    assert not pixel_behind(9, 8)
    assert pixel_behind(0xff, 0x00)
    assert not pixel_behind(0x00, 0x80)
    assert status_value(0x09, False, False, mesh_drop=True) == 0x0910


def test_drops_are_reported_on_next_frame():
    image = ramp_image(64, 16)
    pixels = [(small_config(tag=tag), image) for tag in (5, 6, 9)]
    meshes = [flat_mesh(64, 16, 3, tag=tag) for tag in (6, 8, 9)]
    outcomes = run_streams(pixels, meshes)
    assert [o.completes for o in outcomes] == [False, True, True]
    assert [o.status for o in outcomes] == [0, 0x0608, 0x0910]
    assert [o.mesh_index for o in outcomes] == [0, 0, 2]


def test_tags_across_the_wrap():
    assert not pixel_behind(0x00, 0xff)
    assert pixel_behind(0xfe, 0x7d)
    assert not pixel_behind(0xfe, 0x7e)
    image = ramp_image(64, 16)
    pixels = [(small_config(tag=tag), image) for tag in (0x00, 0x01)]
    meshes = [flat_mesh(64, 16, 3, tag=tag) for tag in (0xff, 0x00, 0x01)]
    outcomes = run_streams(pixels, meshes)
    assert [o.completes for o in outcomes] == [True, True]
    assert [o.status for o in outcomes] == [0x0010, 0x0100]
    assert [o.mesh_index for o in outcomes] == [1, 2]


def main():
    failures = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failures += 1
            print("FAIL", name, error)
    print("%d of %d tests failed" % (failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
