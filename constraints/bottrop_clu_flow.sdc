# Bottrop-CLU flow constraints

source [file join [file dirname [file normalize [info script]]] bottrop_clu_func.sdc]

# Free scan_en, so that repair also sees the shift paths and the scan ports.
unset_case_analysis [get_ports scan_en]
# Free test_mode, so that the SRAM enables and clock gates are timed in both states.
unset_case_analysis [get_ports test_mode]
