# Keep synchronizer modules

setattr -mod -set keep_hierarchy 1 {ccu_sync} {ccu_reset_sync} {$paramod*ccu_sync*} {$paramod*ccu_reset_sync*}
