"""A plain RGB picture of a layout window, written as PNG without other libraries.

Coordinates are database units; the window starts at (x0, y0), and a pixel covers um_per_pixel
micrometres. Used by flow/image.py and eco/eco_image.py.
"""
import struct
import zlib


class Picture:
    def __init__(self, x0, y0, x1, y1, units, um_per_pixel):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.units = units
        self.um_per_pixel = um_per_pixel
        self.width = int((x1 - x0) / units / um_per_pixel) + 1
        self.height = int((y1 - y0) / units / um_per_pixel) + 1
        self.pixels = bytearray(b"\xff" * (self.width * self.height * 3))

    def pixel(self, value, origin):
        return int((value - origin) / self.units / self.um_per_pixel)

    def fill(self, x0, y0, x1, y1, colour, grow=0):
        """Paints a box, grown by some pixels each way and cut at the window's edge."""
        if x1 < self.x0 or x0 > self.x1 or y1 < self.y0 or y0 > self.y1:
            return
        width, height = self.width, self.height
        left = max(0, self.pixel(x0, self.x0) - grow)
        right = min(width - 1, max(left, self.pixel(x1, self.x0) - 1 + grow))
        top = max(0, height - 1 - self.pixel(y1, self.y0) - grow)
        bottom = min(height - 1, max(top, height - 1 - self.pixel(y0, self.y0) + grow))
        row = bytes(colour) * (right - left + 1)
        for y in range(top, bottom + 1):
            start = (y * width + left) * 3
            self.pixels[start:start + len(row)] = row

    def write(self, path):
        width = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * width:(y + 1) * width]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))
