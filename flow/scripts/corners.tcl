# Slow and fast corner views

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast

# Read each corner's standard cells, then the SRAMs' single typical view
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${issue}.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
