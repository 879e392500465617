# Global placement settings of the speed grade

# Regions by the data path, in um, with the logic in front of their registers or without. The rotator and the scheduler sit in the band between the two
# columns of coherent slice strips, which keeps the twelve multipliers together and the loop
# short. The north output registers sit at the mouth of the channel below the result pins, so
# that res_ready's tree stays at the pins.
set unit_regions {
    {rotator_scheduler {u_rotator.* u_bank_sched.*} {930 560 1270 1310} 1}
    {north_outputs {u_dump.res_data* u_dump.res_valid* u_dump.out_last* u_dump.out_normal* u_dump.done* u_dump.search_end*} {1760 1290 1940 1356} 0}
}

# Swell cells where the routes crowd, judged from global routes during placement: the rotator's
# multipliers left single tracks over at global route without it
set place_routability 1
