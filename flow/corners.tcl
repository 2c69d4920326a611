# Slow and fast corners

foreach lib $fast_libs {
    read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
