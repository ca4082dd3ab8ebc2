// Band plan rules on valid and invalid plans
#include "das_model.h"
#include "check.h"

#include <stdexcept>
#include <vector>

namespace {

// sub-bands of the given widths from channel 0 of a band, containers packed
// into ports from the given port on
void add_band(das::Plan& plan, int band, const std::vector<int>& widths, int port)
{
    int channel = 0, slot = 0;
    for (size_t s = 0; s < widths.size(); s++) {
        const int context = 8 * band + int(s);
        plan.subband[context] = { true, channel, widths[s] };
        channel += widths[s];
        if (slot + widths[s] > das::N_SLOTS) {
            port++;
            slot = 0;
        }
        for (int i = 0; i < widths[s]; i++)
            plan.slot[port][slot + i] = { true, context, false };
        slot += widths[s];
    }
}

das::Plan partition(const std::vector<int>& band0, const std::vector<int>& band1)
{
    das::Plan plan;
    add_band(plan, 0, band0, 0);
    add_band(plan, 1, band1, 2);
    return plan;
}

}

int main(int argc, char** argv)
{
    check::parse(argc, argv);

    // valid plans
    std::vector<std::pair<const char*, das::Plan>> valid;
    valid.push_back({ "empty", das::Plan() });
    valid.push_back({ "11 + 11 + 10 and 13 + 13 + 6", partition({ 11, 11, 10 }, { 13, 13, 6 }) });
    valid.push_back({ "7 + 7 + 7 + 7 + 4 and 16 + 16", partition({ 7, 7, 7, 7, 4 }, { 16, 16 }) });
    valid.push_back({ "eight of 4 per band", partition({ 4, 4, 4, 4 }, { 4, 4, 4, 4 }) });
    {
        das::Plan plan;
        plan.version = 3;
        plan.subband[3] = { true, 31, 1 };
        plan.subband[12] = { true, 0, 14 };
        for (int port = 0; port < 4; port++)
            plan.slot[port][15 - port] = { true, 3, port == 2 };
        for (int s = 0; s < 14; s++)
            plan.slot[1][s] = { true, 12, false };
        plan.subband[5] = { false, 40, 99 };
        valid.push_back({ "multicast, edges of the band, disabled junk", plan });
    }
    for (auto& [name, plan] : valid) {
        const std::string error = das::check_plan(plan);
        CHECK(error.empty(), "valid plan '%s' rejected: %s", name, error.c_str());
    }

    // invalid plans, one broken rule each
    std::vector<std::pair<const char*, das::Plan>> invalid;
    {
        das::Plan plan;
        plan.version = 4;
        invalid.push_back({ "version of 3 bits", plan });
    }
    {
        das::Plan plan;
        plan.subband[0] = { true, 0, 17 };
        invalid.push_back({ "width 17", plan });
        plan.subband[0] = { true, 0, 0 };
        invalid.push_back({ "width 0", plan });
        plan.subband[0] = { true, 20, 13 };
        invalid.push_back({ "beyond channel 31", plan });
        plan.subband[0] = { true, -1, 2 };
        invalid.push_back({ "negative first channel", plan });
    }
    {
        das::Plan plan;
        plan.subband[0] = { true, 0, 5 };
        plan.subband[7] = { true, 4, 3 };
        invalid.push_back({ "channel 4 shared", plan });
    }
    {
        das::Plan plan = partition({ 4, 4 }, {});
        plan.slot[0][2].valid = false;
        invalid.push_back({ "container with a hole", plan });
    }
    {
        das::Plan plan = partition({ 4, 4 }, {});
        plan.slot[0][8] = { true, 0, false };
        invalid.push_back({ "container one slot too long", plan });
    }
    {
        das::Plan plan;
        plan.subband[1] = { true, 2, 2 };
        plan.slot[3][0] = { true, 1, false };
        plan.slot[3][5] = { true, 1, false };
        invalid.push_back({ "two pieces in one port", plan });
    }
    {
        das::Plan plan;
        plan.slot[2][0] = { true, 9, false };
        invalid.push_back({ "slot of a disabled context", plan });
    }
    {
        das::Plan plan;
        plan.slot[2][0] = { true, 16, false };
        invalid.push_back({ "context 16", plan });
    }
    {
        das::Plan plan = partition({ 16, 16 }, {});
        plan.subband[1].width = 15;
        for (int s = 0; s < 16; s++)
            plan.slot[1][s] = { s < 15, 1, false };
        plan.slot[0][3].context = 1;
        invalid.push_back({ "slot taken by another context", plan });
    }
    if (check::inject)
        invalid.push_back({ "valid plan", partition({ 11, 11, 10 }, { 13, 13, 6 }) });
    for (auto& [name, plan] : invalid) {
        const std::string error = das::check_plan(plan);
        CHECK(!error.empty(), "invalid plan '%s' accepted", name);
        if (!error.empty())
            std::printf("%-32s %s\n", name, error.c_str());
    }

    // a rejected plan leaves the model's plan in place
    das::Model model;
    model.set_plan(valid[1].second);
    bool thrown = false;
    try {
        model.set_plan(invalid[0].second);
    }
    catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown, "model took an invalid plan");
    CHECK(model.plan().subband[0].width == 11, "running plan changed");
    return check::finish("plan");
}
