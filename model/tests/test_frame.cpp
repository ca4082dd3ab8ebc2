// Link frame packing, control words and the active-map message
#include "das_model.h"
#include "check.h"

#include <random>

int main(int argc, char** argv)
{
    check::parse(argc, argv);
    std::mt19937 random(4);
    std::uniform_int_distribution<int> value(-16384, 16383);

    // round trip of random slots
    for (int trial = 0; trial < 2000; trial++) {
        das::iq15 slots[16], back[16];
        for (das::iq15& s : slots)
            s = { int16_t(value(random)), int16_t(value(random)) };
        if (trial % 100 == 0) {
            slots[trial % 16] = { -16384, 16383 };
            slots[(trial + 1) % 16] = { 16383, -16384 };
        }
        das::LinkFrame frame;
        frame.fill(0xFFFF);
        das::pack_slots(slots, frame);
        CHECK(frame[0] == 0xFFFF && frame[1] == 0xFFFF, "control words touched");
        if (check::inject && trial == 11)
            frame[17] ^= 0x0100;
        das::unpack_slots(frame, back);
        for (int s = 0; s < 16; s++)
            CHECK(back[s].i == slots[s].i && back[s].q == slots[s].q, "trial %d slot %d: %d %d back as %d %d",
                  trial, s, slots[s].i, slots[s].q, back[s].i, back[s].q);
    }

    // bit positions: I of slot 0 leads word 2, Q of slot 15 ends word 31
    das::iq15 slots[16] = {};
    das::LinkFrame frame{};
    slots[0].i = -16384;
    slots[15].q = 1;
    das::pack_slots(slots, frame);
    CHECK(frame[2] == 0x8000, "word 2 0x%04X", frame[2]);
    CHECK(frame[31] == 0x0001, "word 31 0x%04X", frame[31]);
    for (int w = 3; w < 31; w++)
        CHECK(frame[w] == 0, "word %d 0x%04X", w, frame[w]);

    // slot 1 starts at payload bit 30, which is bit 1 of word 3
    slots[0] = {};
    slots[15] = {};
    slots[1] = { 0x4000 - 0x8000, 0 };
    das::pack_slots(slots, frame);
    CHECK(frame[3] == 0x0002, "slot 1 word 3 0x%04X", frame[3]);

    // control word 0
    CHECK(das::control_word0(2, 0x1234) == 0xB634, "control word 0 0x%04X", das::control_word0(2, 0x1234));

    // message of a small plan
    das::Plan plan;
    plan.version = 1;
    plan.subband[9] = { true, 4, 3 };
    plan.subband[2] = { true, 0, 1 };
    for (int s = 13; s < 16; s++)
        plan.slot[2][s] = { true, 9, true };
    plan.slot[2][0] = { true, 2, false };
    CHECK(das::check_plan(plan).empty(), "test plan: %s", das::check_plan(plan).c_str());
    const das::Message msg = das::map_message(plan, 2, 0, 0, 0x12345);
    CHECK(msg[0] == 0xA100, "word 0 0x%04X", msg[0]);
    CHECK(msg[1] == 0x2345, "word 1 0x%04X", msg[1]);
    // entry 0 is 10010, entries 13 to 15 are 11001, at bits 65 to 79
    CHECK(msg[2] == 0x9000, "word 2 0x%04X", msg[2]);
    CHECK(msg[3] == 0 && msg[4] == 0 && msg[5] == 0, "words 3 to 5");
    CHECK(msg[6] == 0x0000 + ((0x19u << 10) | (0x19u << 5) | 0x19u), "word 6 0x%04X", msg[6]);
    CHECK(msg[7] == 0xE000, "word 7 0x%04X", msg[7]);
    for (int w = 8; w < 15; w++)
        CHECK(msg[w] == 0, "reserved word %d", w);
    CHECK(msg[15] == das::crc16(msg.data(), 15), "CRC word");

    // the model sends it word by word, with the slots muted during the fill
    das::Model model;
    model.set_plan(plan);
    int16_t zero[64] = {};
    for (int f = 0; f < 40; f++) {
        model.step(zero, zero);
        const das::LinkFrame& link = model.link(2);
        CHECK(link[0] == das::control_word0(1, f), "frame %d control word 0 0x%04X", f, link[0]);
        CHECK(link[1] == das::map_message(plan, 2, 0, 0, 0)[f % 16], "frame %d control word 1", f);
    }
    return check::finish("frame");
}
