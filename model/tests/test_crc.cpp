// CRC-16 of the message channel
#include "das_model.h"
#include "check.h"

#include <random>

int main(int argc, char** argv)
{
    check::parse(argc, argv);

    // CRC-16/CCITT-FALSE check value
    const uint8_t text[] = { '1', '2', '3', '4', '5', '6', '7', '8', '9' };
    const uint16_t expected = check::inject ? 0x29B2 : 0x29B1;
    const uint16_t got = das::crc16_bytes(text, sizeof text);
    CHECK(got == expected, "check value 0x%04X, expected 0x%04X", got, expected);

    // words go in most significant byte first
    const uint16_t words[] = { 0x3132, 0x3334, 0x3536, 0x3738 };
    CHECK(das::crc16(words, 4) == das::crc16_bytes(text, 8), "word order 0x%04X 0x%04X",
          das::crc16(words, 4), das::crc16_bytes(text, 8));
    CHECK(das::crc16(words, 0) == 0xFFFF, "empty message 0x%04X", das::crc16(words, 0));

    std::mt19937 random(3);
    for (int trial = 0; trial < 1000; trial++) {
        uint16_t message[16];
        uint8_t bytes[32];
        for (int w = 0; w < 15; w++) {
            message[w] = uint16_t(random());
            bytes[2 * w] = uint8_t(message[w] >> 8);
            bytes[2 * w + 1] = uint8_t(message[w]);
        }
        CHECK(das::crc16(message, 15) == das::crc16_bytes(bytes, 30), "trial %d", trial);

        // a message followed by its CRC leaves a zero remainder
        message[15] = das::crc16(message, 15);
        CHECK(das::crc16(message, 16) == 0, "trial %d remainder 0x%04X", trial, das::crc16(message, 16));

        // every single-bit error is seen
        const int bit = int(random() % 256);
        message[bit / 16] ^= uint16_t(1u << (bit % 16));
        CHECK(das::crc16(message, 16) != 0, "trial %d bit %d not detected", trial, bit);
    }
    return check::finish("crc");
}
