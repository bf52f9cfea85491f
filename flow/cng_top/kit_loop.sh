#!/usr/bin/env bash
# usage: BLOCK=cng_top BUILD=dir KIT=dir SIGNED=final.odb flow/cng_top/kit_loop.sh
# Release 1.0 took three rounds of the kit update.
flow=$(dirname "$(dirname "$(readlink -f "$0")")")
START=$SIGNED ROUND_SCRIPT=$flow/cng_top/kit_round.tcl PREFIX=kit ROUNDS=4 exec "$flow/close_loop.sh"
