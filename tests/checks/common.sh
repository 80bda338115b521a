# ---------------------------------------------------------------
# common.sh    Common functions of the check tests
# ---------------------------------------------------------------

set -u
BUILD=${BUILD:-build/hru}
: "${PNR:?run the tests through make checks-test, which sets PNR}"
CHECK_DB=${CHECK_DB:-$BUILD/3_place.odb}
WORK=$BUILD/checks/tests
mkdir -p "$WORK"

# Runs a check that must fail, and passes only if its FAIL line matches.
expect_fail() {
    local pattern=$1
    shift
    local log=$WORK/$(basename "$0" .sh).log
    if "$@" > "$log" 2>&1; then
        echo "the check passed on a bad input, see $log"
        exit 1
    fi
    if ! grep -E "^FAIL .*$pattern" "$log"; then
        echo "the check failed without '$pattern', see $log"
        tail -5 "$log"
        exit 1
    fi
}
